# D1 database from the spliced DEF, and the changed paths on its extraction
set corners {slow fast}
source flow/lib/setup.tcl
set sdc constraints/${level}_func_c0.sdc

read_def $build/eco.def
set ::clock_tree_built 1
source $platform/setRC.tcl
check_placement -verbose
check_supplies
write_db $build/eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach view $corners { read_spef -corner $view $build/eco.spef }
read_constraints $sdc
foreach view $corners { read_spef -corner $view $build/eco.spef }

set out [open $build/eco_paths_after.rpt w]
foreach view $corners {
  foreach flop [list {count_page_q$_SDFF_PP0_} {u_apb.read_return[0]$_DFFE_PP_} {u_apb.read_return[1]$_DFFE_PP_}] {
    foreach delay {max min} {
      with_output_to_variable text {
        report_checks -path_delay $delay -corner $view -to [get_pins "$flop/D"] -format full_clock_expanded -fields {cap slew fanout} -digits 1
      }
      puts $out $text
    }
  }
}
close $out
foreach view $corners {
  puts [format "D1, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $view \
    [worst_slack -max -corner $view] [total_negative_slack -max -corner $view] \
    [worst_slack -min -corner $view] [total_negative_slack -min -corner $view]]
  if {[worst_slack -max -corner $view] < 0 || [worst_slack -min -corner $view] < 0} { error "D1 misses timing at $view" }
}
report_stage d1
