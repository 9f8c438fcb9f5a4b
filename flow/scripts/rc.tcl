# Wire parasitics for estimates before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is the M2 average. The tree's long nets are
# routed on M5 and above, so clock nets take M5's resistance and capacitance.
set_wire_rc -clock -layer M5
