# DPFE taps

source $::env(DPFE_ROOT)/flow/util.tcl
read_db $::env(DPFE_BUILD)/2_floorplan.odb

# Place well taps and end caps, clear of the RAM keep-outs
set keepout $::env(DPFE_RAM_KEEPOUT)
tapcell \
  -distance $::env(DPFE_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $keepout \
  -halo_width_y $keepout

dpfe_check_macros
dpfe_write 3_taps
