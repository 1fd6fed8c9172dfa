yosys -import
source flow/settings.tcl
package require json

# SOURCES
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set handle [open $design_json]
set design [json::json2dict [read $handle]]
close $handle
set rtl_files [dict get $design files]
set include_dirs {}
if {[dict exists $design inc]} {
  foreach dir [dict get $design inc] { lappend include_dirs -I$dir }
}

# LIBRARIES AS BLACK BOXES
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

yosys read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_top \
  -G TERMS=$terms {*}$include_dirs {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# COARSE SYNTHESIS
# Every unit keeps its own module, so the four lane copies of the predicate
# program are never merged and each cell carries its unit's name.
synth -top $design_top -run :fine
keep_hierarchy
synth -top $design_top -run coarse:fine -noabc -extra-map $adder_map

# FINE SYNTHESIS AND MAPPING
synth -top $design_top -run fine: -noabc -extra-map $adder_map
chformal -remove
delete t:\$print
renames -wire
opt -purge

# ABC drops the inverters and buffers when it merges several Liberty files
# itself, so it gets one merged copy of the combinational libraries.
proc read_library {path} {
  set handle [open $path rb]
  set text [read $handle]
  close $handle
  if {[file extension $path] eq ".gz"} { set text [zlib gunzip $text] }
  return $text
}
set merged_lib $build_dir/lib/merged_LVT_SS.lib
file mkdir [file dirname $merged_lib]
set merged {}
foreach lib [lrange $synth_libs 0 3] {
  set text [read_library $lib]
  set last [string last "\}" $text]
  if {$merged eq ""} {
    set merged [string range $text 0 [expr {$last - 1}]]
  } else {
    append merged [string range $text [string first "  cell (" $text] [expr {$last - 1}]]
  }
}
set handle [open $merged_lib w]
puts $handle "$merged\}"
close $handle
set lib_args [list -liberty $merged_lib]
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }

dfflibmap -liberty [lindex $synth_libs 4] {*}$dont_use_args
opt
setundef -zero

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
# ABC fails on a module whose only gates are the inverters that dfflibmap
# puts behind QN (synchronizers), so those are mapped here directly.
set inverter_map $build_dir/inverter_map.v
set handle [open $inverter_map w]
puts $handle "module \\\$_NOT_ (input A, output Y);"
puts $handle "  INVx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .Y(Y));"
puts $handle "endmodule"
close $handle
foreach line [split [tee -q -s result.string ls] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> module]} continue
  set inverters [tee -q -s result.string select -list "$module/t:\$_NOT_"]
  set others [tee -q -s result.string select -list "$module/t:\$_*" "$module/t:\$_NOT_" %d]
  if {$inverters ne "" && $others eq ""} {
    techmap -map $inverter_map $module
  }
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D $synth_period_ps t:\$_*

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# REPORTS AND NETLIST
tee -o $build_dir/1_synth.check.rpt check
check -assert -mapped
set stat_args {}
foreach lib [concat $synth_libs $macro_libs] { lappend stat_args -liberty $lib }
tee -q -o $build_dir/1_synth.stat.json stat -json -top $design_top {*}$stat_args
tee -q -o $build_dir/1_synth.stat.rpt stat -top $design_top {*}$stat_args

# Unit of every hierarchical instance, for the scan and floorplan scripts.
# The front end gives each instance a module named UNIT$TOP.PATH.
set handle [open $build_dir/1_synth.units.tsv w]
foreach line [split [tee -q -s result.string ls] "\n"] {
  if {[regexp "^\\s+(\\S+)\\\$$design_top\\.(\\S+)$" $line -> unit path]} {
    puts $handle "$path\t$unit"
  }
}
close $handle

write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
