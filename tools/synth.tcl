lassign $argv top file_list sdc_file out_dir ct_depth threads

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
# The first file sets the time unit, so the LVT sequential library (ps) leads and the macros (ns) come last.
set libraries [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {LVT RVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64}
foreach macro $macros { lappend libraries $lib_dir/$macro.lib }
foreach library $libraries { read_liberty $library }

# CELL CHOICE
# Flops and clock gates are LVT, and logic is mixed from RVT and SLVT. LVT logic is read for the clock
# cells that the RTL places and for the boundary's driving cell, and is not used otherwise. Flops without
# a scan twin (DFFHQx4, DFFLQx4) are barred, so that every plain flop is a DFFHQN or DFFLQN that the
# layout flow can swap for an SDFH or SDFL.
set_dont_use {*_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {DFFHQNx*_ASAP7_75t_L DFFLQNx*_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L ICGx*_ASAP7_75t_L}

# WIRES
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros { read_lef $platform/lef/$macro.lef }
flow_source $platform/setRC.tcl

# REGISTERS
# Registers keep their names, polarity and count, so that the sign-off rtl and equivalence checks pair
# them with the RTL one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

# SOURCES
set sources {}
set includes {}
set list_dir [file dirname $file_list]
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    regsub {(//|#).*} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.*)$} $word -> folder]} {
            foreach path [split [string trimright $folder +] +] { lappend includes $path }
        } elseif {[file exists $word]} {
            lappend sources $word
        } else {
            lappend sources [file join $list_dir $word]
        }
    }
}
close $handle

set options [list -top $top]
foreach folder $includes { lappend options -include $folder }
if {$ct_depth ne ""} { lappend options -parameter CT_DEPTH=$ct_depth }
read_rtl {*}$options {*}$sources
link_design $top

# Instantiated clock gates stay as written, also where an enable is constant.
set placed [delete_from_list [get_cells -hierarchical *] [all_registers -cells]]
set gates [get_cells -quiet -filter "ref_name =~ ICG*" $placed]
if {[llength $gates]} { set_dont_touch $gates }

# The metal revision's tie pairs stay as written, the unused cell of each pair too, and their outputs are not
# folded into the logic they feed, so that a metal revision can move each bit to the other cell.
set ties [get_cells -quiet -filter "ref_name =~ TIE*" $placed]
if {[llength $ties] != 8} { error "[llength $ties] tie cells of the metal revision, expected 8" }
set_dont_touch $ties

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
file mkdir $out_dir
set handle [open $out_dir/libraries.txt w]
puts $handle [join $libraries \n]
close $handle

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 30 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt

# CELL COUNTS AND THRESHOLD SHARE
set all_cells 0
set logic_cells 0
set macro_count 0
array set flavour {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro]} { incr macro_count; continue }
    incr all_cells
    if {![get_property $cell is_buffer] && ![string match TIE* $name]} { incr logic_cells }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} { incr flavour($tag) }
}
set handle [open $out_dir/counts.txt w]
puts $handle "ct_depth [expr {$ct_depth eq "" ? "default" : $ct_depth}]"
puts $handle "cells $all_cells"
puts $handle "logic_cells $logic_cells"
puts $handle "macros $macro_count"
foreach tag {L R SL} {
    puts $handle [format "vt_%s %d %.1f%%" $tag $flavour($tag) [expr {100.0 * $flavour($tag) / max(1, $all_cells)}]]
}
close $handle
