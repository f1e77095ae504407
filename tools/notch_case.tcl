# THE ROUTER'S NOTCH MARKERS, SMALLEST CASE
# A 10 x 10 um L with a 4 x 4 um notch in its north-east corner, four buffers and eight ports: two on each
# notch edge and two on the outer west and south edges, each 0.192 um long and one wire wide, on the tracks
# and abutting the outline as the block's ports do. The router's markers go to NOTCH_DIR/markers.rpt.
set platform $::env(PLATFORM_DIR)
set out $::env(NOTCH_DIR)
set_thread_count 1
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_verilog [file join [file dirname [info script]] notch_case.v]
link_design notch_case
initialize_floorplan -site asap7sc7p5t -die_area {0 0 10 0 10 6 6 6 6 10 0 10} \
  -core_area {1 1 9 1 9 5 5 5 5 9 1 9}
source $platform/openRoad/make_tracks.tcl

# notch west edge (x = 6) on M4, notch south edge (y = 6) on M5, outer west and south edges likewise
foreach {pin layer x y w h} {
  a0 M4 5.904 7.212 0.192 0.024   y0 M4 5.904 8.652 0.192 0.024
  a1 M5 7.212 5.904 0.024 0.192   y1 M5 8.652 5.904 0.024 0.192
  a2 M4 0.096 2.172 0.192 0.024   y2 M4 0.096 3.612 0.192 0.024
  a3 M5 2.172 0.096 0.024 0.192   y3 M5 3.612 0.096 0.024 0.192
} {
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $w $h]
}
foreach {inst x y} {u0 4 7 u1 7 4 u2 2 3 u3 3 2} {
  place_inst -name $inst -location [list $x $y] -status PLACED
}
detailed_placement
check_placement
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $out/markers.rpt -verbose 1
write_def $out/routed.def
