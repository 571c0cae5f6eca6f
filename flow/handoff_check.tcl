source flow/top/config.tcl
source flow/stage.tcl
set_thread_count $thread_count

# Each level is read back from the hand-off folder alone, in a session of its
# own, since a session links one design. Every line that the rule collects
# starts with CHECK.
set check $::env(HANDOFF_CHECK)
set dir $::env(HANDOFF_DIR)
set corners {slow typical fast}
set srams [list $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib]

proc kit_libs {corner} {
  set kit_corner [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
  lmap lib $::slow_libs {string map [list _SS_ $kit_corner] $lib}
}

proc report_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF macro $name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "CHECK lef %s: %.3f x %.3f um, %d pins" $name [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}] [llength [$master getMTerms]]]
}

proc report_corners {label} {
  foreach corner $::corner_names {
    puts [format "CHECK %s %-7s setup WNS %8.1f ps  hold WNS %8.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}

proc report_annotation {label} {
  with_output_to_variable text {
    report_parasitic_annotation
  }
  puts $text
  foreach line [split $text "\n"] {
    if {[regexp -nocase {unannotated|found} $line]} {
      puts "CHECK $label: [string trim $line]"
    }
  }
}

# KIT ABSTRACTS
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# PARTITION
# Its netlist with the SRAMs, timed with its own constraints and SPEF.
if {$check eq "port"} {
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_lef $platform_dir/lef/fakeram7_256x32.lef
  read_lef $dir/hqm_port/hqm_port.lef
  report_master hqm_port
  read_corners [dict create {*}[concat {*}[lmap corner $corners {list $corner [concat [kit_libs $corner] $srams]}]]]
  read_verilog $dir/hqm_port/hqm_port.v
  link_design hqm_port
  puts "CHECK netlist hqm_port: [llength [get_cells *]] instances, [llength [get_ports *]] ports"
  foreach corner $corners {
    read_spef -corner $corner $dir/hqm_port/hqm_port_$corner.spef
  }
  report_annotation "spef hqm_port"
  set ::clock_tree_built 1
  read_constraints constraints/hqm_port.func.sdc
  set_propagated_clock [all_clocks]
  report_corners "timing hqm_port func"
  exit
}

# TOP
# Its netlist with the partitions on their abstract and timing models, timed
# with the handed-off SPEF and constraints of one mode.
if {$check in {func shift}} {
  read_lef $dir/hqm_port/hqm_port.lef
  report_master hqm_port
  read_corners [dict create {*}[concat {*}[lmap corner $corners {list $corner [concat [kit_libs $corner] [list $dir/hqm_port/hqm_port_$corner.lib]]}]]]
  foreach corner $corners {
    set cell [get_lib_cells hqm_port_$corner/hqm_port]
    puts "CHECK lib hqm_port_$corner: cell [get_name $cell], [llength [get_lib_pins -of_objects $cell]] pins"
  }
  read_verilog $dir/hqm/hqm.v
  link_design hqm
  puts "CHECK netlist hqm: [llength [get_cells *]] instances, [llength [get_cells -filter {ref_name == hqm_port} *]] partitions, [llength [get_ports *]] ports"
  foreach corner $corners {
    read_spef -corner $corner $dir/hqm/hqm_$corner.spef
  }
  report_annotation "spef hqm"
  with_output_to_variable messages {
    read_sdc $dir/hqm/hqm_$check.sdc
  }
  puts $messages
  if {[regexp {\[(WARNING|ERROR)} $messages]} {
    error "hqm_$check.sdc does not read cleanly"
  }
  puts "CHECK sdc hqm_$check: [llength [all_clocks]] clocks, read cleanly"
  report_corners "timing hqm $check"
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3
  exit
}

# TOP TIMING MODEL
# The block placed alone in a wrapper whose ports it drives straight, with the
# budgets' clocks and no delay outside, so that each path is one of the
# model's own arcs or checks.
if {$check eq "model"} {
  read_lef $dir/hqm/hqm.lef
  report_master hqm
  read_corners [dict create {*}[concat {*}[lmap corner $corners {list $corner $dir/hqm/hqm_$corner.lib}]]]
  foreach corner $corners {
    set cell [get_lib_cells hqm_$corner/hqm]
    puts "CHECK lib hqm_$corner: cell [get_name $cell], [llength [get_lib_pins -of_objects $cell]] pins"
  }

  set names {}
  set declarations {}
  set input [open $dir/hqm/hqm.v]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range$name;"
    } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
      break
    }
  }
  close $input
  set wrapper $dir/logs/hqm_wrapper.v
  set output [open $wrapper w]
  puts $output "module hqm_wrapper ([join $names {, }]);"
  puts $output [join $declarations "\n"]
  puts $output "  hqm u_hqm ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design hqm_wrapper
  puts "CHECK wrapper: [llength $names] ports of hqm linked to the abstract"

  create_clock -name clk -period 1111 [get_ports clk]
  create_clock -name axi_clk -period 2222 [get_ports axi_clk]
  set_case_analysis 0 [get_ports scan_en]
  foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in {clk axi_clk scan_en}} {
      continue
    }
    set clock [expr {[string match s_axi_* $name] || $name eq "axi_rst_n" ? "axi_clk" : "clk"}]
    set_input_delay 0 -clock $clock $port
  }
  foreach port [all_outputs] {
    set clock [expr {[string match s_axi_* [get_name $port]] ? "axi_clk" : "clk"}]
    set_output_delay 0 -clock $clock $port
  }
  report_corners "timing hqm model"
  foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 2
    report_checks -corner $corner -path_delay min -group_path_count 2
  }
  exit
}

error "unknown HANDOFF_CHECK $check"
