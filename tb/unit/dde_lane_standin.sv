// Bench stand-in for a lane: totals, base slots and drains with the lane's timing
module dde_lane
  import dde_pkg::*;
  import dde_top_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  // lane bus
  input  logic [255:0] in_wdata,
  input  logic         in_wvalid,
  input  logic         in_dvalid,
  input  logic [63:0]  in_dmin,
  input  logic [6:0]   in_dwidth,
  input  logic [5:0]   in_dcount,
  input  logic [4:0]   in_dstart,
  input  logic         in_dint64,
  input  logic         in_dfirst,
  output logic         in_wcredit,
  output logic         in_dcredit,

  // totals
  output logic         tot_valid,
  output logic [63:0]  tot_sum,
  output logic         tot_first,
  input  logic         tot_credit,

  // bases
  input  logic         base_valid,
  input  logic [63:0]  base_value,
  output logic         base_credit,

  // drain
  output logic         drain_ready,
  input  logic         drain_grant,
  output logic         drain_valid,
  output logic [511:0] drain_data,

  // scan
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // the lane number is the last digit of the instance name (u_lane0 to u_lane3)
  string instance_path = $sformatf("%m");
  int lane;

  initial begin
    lane = -1;
    for (int i = 0; i + 6 < instance_path.len(); i++) begin
      if (instance_path.substr(i, i + 5) == "u_lane") begin
        lane = instance_path.getc(i + 6) - "0";
      end
    end
    if (lane < 0 || lane > 3) begin
      fail($sformatf("lane stand-in %s has no lane number", instance_path));
    end
  end

  Miniblock queued [$];
  Miniblock unpacking;
  Miniblock wait_base [$];
  Miniblock wait_ready [$];
  Miniblock wait_grant [$];
  Miniblock granted [$];
  Miniblock draining;

  int total_credits;
  int bases_held;
  int credits_due;
  int unpack_left;
  int beat;
  logic grant_q1;
  logic grant_q2;

  assign in_wcredit = 1'b0;
  assign scan_out = '0;

  always @(posedge core_clk) begin
    tot_valid <= 1'b0;
    in_dcredit <= 1'b0;
    drain_ready <= 1'b0;
    base_credit <= 1'b0;

    if (!rst_n) begin
      queued.delete();
      wait_base.delete();
      wait_ready.delete();
      wait_grant.delete();
      granted.delete();
      unpacking = null;
      draining = null;
      total_credits = TOTAL_CREDITS;
      bases_held = 0;
      credits_due = 0;
      grant_q1 <= 1'b0;
      grant_q2 <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      // descriptors
      if (in_dvalid) begin
        Miniblock mb;
        if (lane_work[lane].size() == 0) begin
          fail($sformatf("lane %0d: descriptor without work", lane));
        end else begin
          mb = lane_work[lane].pop_front();
          if (in_dcount != 6'(mb.count) || in_dfirst != mb.first) begin
            fail($sformatf("lane %0d: descriptor does not match its miniblock", lane));
          end
          queued.push_back(mb);
        end
      end

      // unpack, one total credit a miniblock
      total_credits += int'(tot_credit);
      if (total_credits > TOTAL_CREDITS) begin
        fail($sformatf("lane %0d: total credit over %0d", lane, TOTAL_CREDITS));
      end
      if (unpacking != null) begin
        unpack_left--;
        if (unpack_left == 0) begin
          tot_valid <= 1'b1;
          tot_sum <= unpacking.total;
          tot_first <= unpacking.first;
          unpacking.total_time = $time;
          wait_base.push_back(unpacking);
          unpacking = null;
        end
      end else if (queued.size() != 0 && total_credits > 0) begin
        unpacking = queued.pop_front();
        total_credits--;
        in_dcredit <= 1'b1;
        unpack_left = unpack_cycles + ((unpack_jitter > 0) ? $urandom_range(unpack_jitter) : 0);
      end

      // ready one cycle after the base register, or ready_delay cycles later
      if (wait_ready.size() != 0) begin
        if (wait_ready[0].ready_wait > 0) begin
          wait_ready[0].ready_wait--;
        end else begin
          drain_ready <= 1'b1;
          wait_grant.push_back(wait_ready.pop_front());
        end
      end

      // bases
      if (base_valid) begin
        Miniblock mb;
        if (wait_base.size() == 0) begin
          fail($sformatf("lane %0d: base without a total", lane));
        end else begin
          mb = wait_base.pop_front();
          mb.base = base_value;
          bases_held++;
          if (bases_held > BASE_SLOTS) begin
            fail($sformatf("lane %0d: more than %0d bases held", lane, BASE_SLOTS));
          end
          if (mb.count == 0) begin
            credits_due++;
          end else begin
            mb.ready_wait = ready_delay;
            wait_ready.push_back(mb);
          end
        end
      end

      // drain, first beat DRAIN_LATENCY cycles after the grant at the pin
      if (drain_grant) begin
        if (wait_grant.size() == 0) begin
          fail($sformatf("lane %0d: grant without a ready", lane));
        end else begin
          granted.push_back(wait_grant.pop_front());
        end
      end
      grant_q1 <= drain_grant;
      grant_q2 <= grant_q1;
      if (grant_q2) begin
        if (draining != null) begin
          fail($sformatf("lane %0d: grant while draining", lane));
        end
        draining = granted.pop_front();
        beat = 0;
      end
      if (draining != null) begin
        drain_valid <= 1'b1;
        for (int slot = 0; slot < 8; slot++) begin
          int index;
          longint unsigned value;
          index = 8 * beat + slot;
          if (index < draining.count) begin
            value = draining.base + draining.local_sum[index];
            if (!draining.int64) begin
              value = sext32(value);
            end
          end else begin
            value = {$urandom, $urandom};
          end
          drain_data[64 * slot +: 64] <= value;
        end
        beat++;
        if (8 * beat >= draining.count) begin
          draining = null;
          credits_due++;
        end
      end else begin
        drain_valid <= 1'b0;
        drain_data <= {16{$urandom}};
      end

      if (credits_due > 0) begin
        credits_due--;
        bases_held--;
        base_credit <= 1'b1;
      end
    end
  end

endmodule
