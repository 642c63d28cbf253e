# Content of a database, one sorted line per object, so that two databases
# can be compared by what they hold rather than by their bytes:
#   inst NAME MASTER X Y ORIENT STATUS
#   net NAME SIGTYPE PIN PIN ...   (pins sorted)
# Wiring is compared on DEF written from each database.
# Usage: DB=x.odb OUT=x.txt openroad -no_init -exit scripts/db_content.tcl
foreach name {DB OUT} {
  if {![info exists ::env($name)]} {
    error "db_content: $name is not set"
  }
}
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "db_content: no block in $::env(DB)"
}
set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}
foreach net [$block getNets] {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach port [$net getBTerms] {
    lappend pins "port:[$port getName]"
  }
  lappend lines "net [$net getName] [$net getSigType] [lsort $pins]"
}
set file [open $::env(OUT) w]
puts $file [join [lsort $lines] \n]
close $file
puts "db_content: [llength $lines] lines from $::env(DB)"
