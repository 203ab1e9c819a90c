// Shared model state of the top unit bench
package dde_top_tb_pkg;

  localparam int CORE_HALF = 455;
  localparam int CORE_PERIOD = 2 * CORE_HALF;
  localparam int APB_HALF = 5000;

  class Miniblock;
    int              page_id;
    int              block;
    int              lane;
    int              count;
    bit              first;
    bit              int64;
    longint unsigned local_sum [32];
    longint unsigned total;
    longint unsigned base;
    longint          total_time;
    int              ready_wait;
  endclass

  class Page;
    int              id;
    int unsigned     count;
    longint unsigned first_value;
    bit              int64;
    int              err;
    int              blocks;
    Miniblock        parts [$];
    longint unsigned values [$];

    // last total of block b, in time units
    function automatic longint last_total(int b);
      longint latest = 0;
      foreach (parts[i]) begin
        if (parts[i].block == b && parts[i].total_time > latest) begin
          latest = parts[i].total_time;
        end
      end
      return latest;
    endfunction
  endclass

  // work handed from the front stand-in to the lane stand-ins
  Page      front_pages [$];
  Miniblock lane_work [4][$];

  // stand-in pacing
  int unpack_cycles = 16;
  int unpack_jitter = 0;
  int front_gap = 0;
  int ready_delay = 0;

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endfunction

  function automatic longint unsigned sext32(longint unsigned value);
    return {{32{value[31]}}, value[31:0]};
  endfunction

endpackage
