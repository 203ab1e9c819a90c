# Static drop of one supply net of the top, from scripts/top_ir.py's inputs
source $::env(TOP_IR_INPUTS)

foreach lef $lefs { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

dict for {layer ohms} $resistance { [$tech findLayer $layer] setResistance $ohms }
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

set missing 0
dict for {name watts} $power {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { incr missing; continue }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}
puts "instances with power: [dict size $power], not in the layout: $missing"

# The bumps feed the net: its own pins become plain wires, and a pin of
# small squares on the bumps' feed points takes their place.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net feed] }
set pin [odb::dbBPin_create $port]
set half [expr {round($feed_um / 2 * [$block getDbUnitsPerMicron])}]
foreach point $feeds {
  lassign $point layer x y
  set x [expr {round($x * [$block getDbUnitsPerMicron])}]
  set y [expr {round($y * [$block getDbUnitsPerMicron])}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv
