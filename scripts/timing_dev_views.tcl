set_thread_count $::env(FLAT_THREADS)
suppress_message STA 1212
suppress_message STA 1111

foreach lib $::env(FLAT_DEV_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_DEV_DB)
set out $::env(FLAT_DEV_OUT)
file mkdir $out/layout $out/parasitics

# netlist as sign-off exports it, cells without signal pins left out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/layout/final.v

# placement wires at the kit's layer RC, one file that serves both corners
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $out/parasitics/placement.spef

# A name that holds a slash is flat, so the divider is changed as sign-off changes it.
set flat 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first / [$inst getName]] >= 0} {
    set flat 1
    break
  }
}
if {$flat} {
  exec sed -i {0,/^\*DIVIDER \//s//*DIVIDER |/} $out/parasitics/placement.spef
}
foreach corner {SS FF} {
  file delete $out/parasitics/$corner.spef
  file link -symbolic $out/parasitics/$corner.spef placement.spef
}
