# Synthesis with extra dont-use cells for the mapping alone

# Cells named in SYNTH_EXTRA_DONT_USE are barred in Yosys and ABC but stay free for the later
# stages, so that LVT and SLVT are left to timing repair.
if {[info exists ::env(SYNTH_EXTRA_DONT_USE)] && $::env(SYNTH_EXTRA_DONT_USE) ne ""} {
  set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) $::env(SYNTH_EXTRA_DONT_USE)"
}

source $::env(SCRIPTS_DIR)/synth.tcl
