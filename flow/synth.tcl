yosys -import

set top firethorn_top
if {[info exists ::env(FLOW_TOP)]} { set top $::env(FLOW_TOP) }
set out $::env(FLOW_OUT)
set files [split [string trim [read [open $::env(FLOW_FILES)]]] "\n"]

# READ AND UNIT HIERARCHY
# With FLOW_KEEP_UNITS set, each unit instance stays a module of its own
# through synthesis, for the table of cells by unit. The image itself is
# synthesized flat: kept units cost 1,700 cells and routed 9 MHz slower in
# clk_radio on the same seed with the same two halves.
if {[info exists ::env(FLOW_KEEP_UNITS)]} {
  read_slang --keep-hierarchy --top $top -v [exec yosys-config --datdir]/ecp5/cells_bb.v {*}$files
  hierarchy -check -top $top
  foreach unit {link_rx link_tx mapper playout mac classifier scheduler host host_station timebase time_replica} {
    setattr -mod -set keep_hierarchy 1 ${unit}\$*
  }
} else {
  read_slang --top $top -v [exec yosys-config --datdir]/ecp5/cells_bb.v {*}$files
  hierarchy -check -top $top
}

# SYNTHESIS
synth_ecp5 -nowidelut -top $top -json $out/firethorn.json

# REPORTS
tee -o $out/utilisation.txt stat
check -assert
