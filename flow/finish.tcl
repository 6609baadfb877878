# Fill and final views

source flow/common.tcl
set_thread_count $thread_count

read_db $result_dir/scan_hold.odb

# Fill the empty sites
# The placer fills each gap with cells of the implant of its neighbour, so
# every threshold flavour needs its own decaps and fillers. Decaps are the
# wider cells and are used first, and the fillers close what remains.
set filler_masters {}
foreach vt $vt_flavors {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $filler_masters
check_placement -verbose
global_connect

# Antenna check
# The technology LEF states no antenna rules, so the check has nothing to
# measure and no diodes are inserted; it runs so that the log says so.
check_antennas -report_file $report_dir/antenna.rpt

# Write the layout views
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $result_dir/final.v

# Extract parasitics at the slow and fast corners
# The platform has one set of extraction rules, so both corners share it.
read_corner_libs
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/final.spef
puts "finish: wrote $result_dir/final.odb, final.def, final.v and final.spef"
