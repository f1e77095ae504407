source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(PNR_THREADS)
set results $::env(PNR_DIR)

# DATABASE
# The spliced DEF is the layout of the revision. Its database is read from it for timing and the views.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_def $results/9_metal.def
write_db $results/9_metal.odb
write_verilog $results/bise_metal.v
