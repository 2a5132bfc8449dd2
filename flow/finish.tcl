# Fill, final database, netlist, DEF and GDS
source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/5_8_trunks.odb
# Port budgets count from the mean clock arrival at the registers once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Fill
# The filler must match the threshold implant of the rows that it closes, so every flavor
# comes in. Decap takes the gaps where it fits, and the half-site filler the last ones.
set fill_masters {}
foreach flavor {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$flavor
  }
  lappend fill_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_masters
check_placement -verbose
check_supply

# Final views
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $tap_master $fill_masters] $out_dir/6_final.v
write_sdc -no_timestamp $out_dir/6_final.sdc

# GDS
# KLayout finds the LEFs named in the technology file relative to the DEF's folder, and
# without them it drops every signal via with only a warning. Both paths are resolved
# through the build link, so that the relative paths hold wherever make runs.
# The fakeram and fakeregfile macros have no layout in the platform and stay empty cells.
set stream_dir [file normalize $out_dir]
set layout_tech $stream_dir/6_final.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $layout_tech \
  --lef-files {*}$lef_files --reference-dir $stream_dir
set cell_layouts [lmap flavor {R L SL} {string cat $platform_dir/gds/asap7sc7p5t_28_ $flavor _220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=[[ord::get_db_block] getName] \
  -rd in_def=$stream_dir/6_final.def -rd in_files=[join $cell_layouts] -rd seal_file= \
  -rd out_file=$stream_dir/6_final.gds -rd tech_file=$layout_tech -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $stream_dir/6_final_gds.log

# Stream check
# KLayout only warns about a via or cell that it cannot resolve, so every warning other
# than the expected DEF unit note stops the stage.
set stream_log [open $stream_dir/6_final_gds.log]
set warnings [lsearch -all -inline -regexp [split [read $stream_log] \n] {^Warning: (?!DEF UNITS)}]
close $stream_log
if {[llength $warnings] > 0} {
  utl::error FLW 120 "GDS streaming gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
}
