# Scan flops in place of the plain ones
# scan_replace crashes on this kit once the power grid is built, so it runs
# straight after the floorplan.
source flow/settings.tcl
read_stage floorplan.odb
read_constraints

scan_replace

# Every scan enable hangs on the scan_enable pin. The scan inputs stay open
# until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_enable] getNet]
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    [$inst findITerm SCE] connect $enable
    incr flops
  } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
    incr plain
  }
}
puts "scan: $flops scan flops"
if {$plain} {
  error "$plain flops have no scan twin"
}

write_stage scan.odb
