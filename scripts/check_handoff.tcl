# Hand-off read-back

set failures 0
proc fail {message} {
  global failures
  puts "check-handoff: FAIL: $message"
  incr failures
}
proc note {message} {
  puts "check-handoff: $message"
}

foreach name {PDK_ROOT FLOW_HOME HANDOFF_DIR MACRO_VIEWS PYTHON_EXE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check-handoff: FAIL: $name is not set"
    exit 1
  }
}
set dir $::env(HANDOFF_DIR)
set design pinite_teq
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set platform $::env(FLOW_HOME)/platforms/sky130hd

# Link only the named netlist in a session started for it
set link_only [expr {[info exists ::env(HANDOFF_LINK_ONLY)] ? $::env(HANDOFF_LINK_ONLY) : ""}]

# Expect every view
set views [list $design.gds $design.lef $design.v ${design}_pwr.v ${design}_func.sdc ${design}_shift.sdc \
  ${design}_clock_latency.txt ${design}_west_pins.csv]
foreach corner $corners { lappend views ${design}_$corner.lib ${design}_$corner.spef }
if {$link_only eq ""} {
  foreach view $views {
    if {![file exists $dir/$view] || [file size $dir/$view] == 0} { fail "missing or empty view $dir/$view" }
  }
  note "[llength $views] views looked for in $dir"
}

# Read the RTL top's ports, one bit a name
set port_list [file normalize $dir/work/rtl_ports.txt]
file mkdir [file dirname $port_list]
set files {}
set handle [open design.json]
set json [read $handle]
close $handle
foreach file [regexp -all -inline {"rtl/[^"]+\.sv"} $json] { lappend files [string trim $file \"] }
set kit_tt $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set macro_libs {}
foreach macro $macros { lappend macro_libs $::env(MACRO_VIEWS)/${macro}_TT_1p8V_25C.lib }
file delete -force $port_list
if {[catch {exec yosys -q -p "read_liberty -lib $kit_tt; read_liberty -lib $macro_libs;\
    read_slang $files --top $design; tee -q -o $port_list portlist $design" 2>@1} message]} {
  fail "yosys could not read the RTL: $message"
}
set rtl_ports [dict create]
if {[file readable $port_list]} {
  set handle [open $port_list]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction msb lsb name]} {
      if {$msb == 0 && $lsb == 0} {
        dict set rtl_ports $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set rtl_ports "$name\[$bit\]" $direction
        }
      }
    } elseif {$line ne "" && ![string match "module *" $line]} {
      fail "unparsed port list line '$line'"
    }
  }
  close $handle
}
if {[dict size $rtl_ports] == 0} {
  puts "check-handoff: FAIL: no ports read from the RTL top"
  exit 1
}
note "[dict size $rtl_ports] port bits in the RTL top $design"

# Compare a view's ports with the RTL's
proc compare_ports {what found} {
  global rtl_ports
  set missing 0
  set extra 0
  dict for {name direction} $rtl_ports {
    if {![dict exists $found $name]} {
      fail "$what has no port $name"
      incr missing
    } elseif {[dict get $found $name] ne $direction} {
      fail "$what has $name as [dict get $found $name], the RTL as $direction"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $rtl_ports $name]} {
      fail "$what has port $name, which the RTL top does not have"
      incr extra
    }
  }
  note "$what: [dict size $found] ports, $missing missing, $extra not in the RTL"
}

# Link the logic netlist
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $macros { read_lef $::env(MACRO_VIEWS)/$macro.lef }
read_liberty $kit_tt
foreach file $macro_libs { read_liberty $file }
set netlist [expr {$link_only eq "" ? "$design.v" : $link_only}]
if {[catch {
  read_verilog $dir/$netlist
  link_design $design
} message]} {
  fail "netlist $netlist does not link: $message"
} else {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {VDD VSS}} continue
    dict set found [$bterm getName] [string tolower [$bterm getIoType]]
  }
  compare_ports "netlist $netlist" $found
  set unlinked 0
  foreach instance [$block getInsts] {
    if {[get_lib_cells -quiet */[[$instance getMaster] getName]] eq ""} { incr unlinked }
  }
  if {$unlinked} { fail "netlist $netlist has $unlinked instances without a Liberty cell" }
  note "netlist $netlist links: [llength [$block getInsts]] instances"

  # Annotate every connected driver from each corner's parasitics. The plain netlist leaves out
  # the diodes that the SPEF names, so this runs on the power-aware netlist.
  if {$link_only ne ""} {
    set unconnected 0
    foreach instance [$block getInsts] {
      foreach iterm [$instance getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          incr unconnected
          continue
        }
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            incr loads
            break
          }
        }
        if {!$loads} { incr unconnected }
      }
    }
    # Count the supply ports too, which drive nets that no SPEF holds
    foreach supply {VDD VSS} {
      if {[$block findBTerm $supply] ne "NULL"} { incr unconnected }
    }
    note "netlist $netlist: $unconnected drivers without a load or on a supply"
    foreach corner $corners {
      set spef $dir/${design}_$corner.spef
      if {![file readable $spef]} continue
      if {[catch {read_spef $spef} message]} {
        fail "[file tail $spef] does not read: $message"
        continue
      }
      sta::redirect_string_begin
      report_parasitic_annotation
      set report [sta::redirect_string_end]
      if {![regexp {Found (\d+) unannotated drivers} $report -> bare] ||
          ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        fail "[file tail $spef]: unreadable annotation report"
      } elseif {$bare != $unconnected || $partial > 0} {
        fail "[file tail $spef] leaves [expr {$bare - $unconnected}] connected drivers unannotated and $partial in part"
      } else {
        note "[file tail $spef] annotates every connected driver"
      }
    }
  }

  # Read the constraints of one mode against the netlist, func here and shift in the second session
  set mode [expr {$link_only eq "" ? "func" : "shift"}]
  unset -nocomplain ::env(PINITE_FLOW)
  set ::clock_tree_built 1
  if {[catch {
    read_sdc $dir/${design}_$mode.sdc
    set_propagated_clock [all_clocks]
  } message]} {
    fail "${design}_$mode.sdc does not read against $netlist: $message"
  } else {
    note "${design}_$mode.sdc reads against $netlist: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
  }

  # Supply every instance in the power-aware netlist
  if {$link_only ne ""} {
    foreach supply {VDD VSS} {
      set net [$block findNet $supply]
      if {$net eq "NULL" || [$block findBTerm $supply] eq "NULL"} {
        fail "$netlist has no supply port $supply"
        continue
      }
      set supplied {}
      foreach iterm [$net getITerms] { dict set supplied [[$iterm getInst] getName] 1 }
      set unsupplied [expr {[llength [$block getInsts]] - [dict size $supplied]}]
      if {$unsupplied} { fail "$netlist leaves $unsupplied instances off $supply" }
      note "netlist $netlist: [dict size $supplied] instances on $supply"
    }
  }
}
if {$link_only ne ""} {
  exit [expr {$failures > 0}]
}

# Link the power-aware netlist in a session of its own, since a session links one design only
set ::env(HANDOFF_LINK_ONLY) ${design}_pwr.v
if {[catch {exec [info nameofexecutable] -exit -no_init -threads 1 [info script] 2>@1} output]} {
  fail "power-aware netlist ${design}_pwr.v failed its check"
}
foreach line [split $output "\n"] {
  if {[string match "check-handoff:*" $line]} { puts $line }
}
unset ::env(HANDOFF_LINK_ONLY)

# Read the abstract
read_lef -library $dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$design.lef has no macro $design"
} else {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  note "abstract $design.lef: [format %.2f [expr {double($width) / $dbu}]] x [format %.2f [expr {double($height) / $dbu}]] um"
  set found [dict create]
  set supplies {}
  set misplaced 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
      continue
    }
    dict set found $name [string tolower [$mterm getIoType]]

    # Place each interface on its own edge and layer
    if {[string match lane* $name]} {
      set side west
    } elseif {[string match llr_* $name] || [string match apr_* $name]} {
      set side east
    } elseif {[string match reg_* $name]} {
      set side north
    } else {
      set side south
    }
    set layer [dict get {west met3 east met3 north met2 south met2} $side]
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    if {![llength $boxes]} {
      fail "$design.lef: $name has no shape"
      incr misplaced
      continue
    }
    foreach box $boxes {
      set on_edge [switch $side {
        west { expr {[$box xMin] == 0} }
        east { expr {[$box xMax] == $width} }
        north { expr {[$box yMax] == $height} }
        south { expr {[$box yMin] == 0} }
      }]
      if {!$on_edge || [[$box getTechLayer] getName] ne $layer} {
        fail "$design.lef: $name is not on the $side edge on $layer"
        incr misplaced
      }
    }
    dict set centre $name [expr {([[lindex $boxes 0] yMin] + [[lindex $boxes 0] yMax]) / 2.0 / $dbu}]
  }
  compare_ports "abstract $design.lef" $found
  if {[lsort $supplies] ne {VDD VSS}} { fail "$design.lef supply pins are '$supplies', not VDD and VSS" }
  if {!$misplaced} { note "abstract $design.lef: every port on its planned edge and layer" }

  # Hold the west pins to the order handed over
  set handle [open $dir/${design}_west_pins.csv]
  set rows 0
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match "#*" $line] || $line eq "pin,lane,y_um"} continue
    lassign [split $line ,] name lane y
    incr rows
    if {![dict exists $centre $name]} {
      fail "west pin order names $name, which $design.lef does not place"
    } elseif {abs([dict get $centre $name] - $y) > 0.005} {
      fail "$design.lef places $name at y [format %.3f [dict get $centre $name]] um, the west pin order at $y um"
    }
  }
  close $handle
  if {$rows == 0} { fail "the west pin order has no rows" }
  note "abstract $design.lef: $rows west pins compared with the committed order"

  # Obstruct every routing layer
  set obstructed {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] ni $obstructed} { lappend obstructed [$layer getName] }
  }
  foreach layer {met1 met2 met3 met4 met5} {
    if {$layer ni $obstructed} { fail "$design.lef has no obstruction on $layer" }
  }
  note "abstract $design.lef: obstructions on [lsort $obstructed]"
}

# Read the GDS, with the SRAM layouts merged in
set gds $dir/$design.gds
if {[file readable $gds]} {
  set script {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
print("top", " ".join(tops))
for name in sys.argv[2:]:
    cell = layout.cell(name)
    print("cell", name, 0 if cell is None or cell.bbox().empty() else cell.bbox().area())
}
  if {[catch {exec $::env(PYTHON_EXE) -c $script $gds {*}$macros 2>@1} output]} {
    fail "[file tail $gds] does not read: $output"
  } else {
    foreach line [split $output "\n"] {
      if {[regexp {^top (.*)$} $line -> tops] && $tops ne $design} {
        fail "[file tail $gds] has top cells '$tops', not $design"
      }
      if {[regexp {^cell (\S+) (\S+)$} $line -> name area] && $area == 0} {
        fail "[file tail $gds] has no layout of $name"
      }
    }
    if {![string match "*top $design*" $output]} { fail "[file tail $gds]: no top cell read" }
    note "[file tail $gds] reads: top cell $design, SRAM layouts [expr {[regexp -all {cell \S+ [1-9]} $output]}] of [llength $macros]"
  }
}

# Read the clock latency table, a row for each corner and clock
set latency $dir/${design}_clock_latency.txt
if {[file readable $latency]} {
  set handle [open $latency]
  set rows 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+\d+(\s+-?[0-9.]+){5}$} $line -> corner clock]} {
      if {$corner in $corners && $clock in {clk_core lane0_clk lane1_clk lane2_clk lane3_clk reg_clk}} { incr rows }
    }
  }
  close $handle
  if {$rows != 18} { fail "[file tail $latency] has $rows rows of figures, not 18" }
  note "[file tail $latency]: $rows rows of figures"
}

# Read each timing model
set clocked_inputs {
  lane0_clk {lane0_valid lane0_marker lane0_data*}
  lane1_clk {lane1_valid lane1_marker lane1_data*}
  lane2_clk {lane2_valid lane2_marker lane2_data*}
  lane3_clk {lane3_valid lane3_marker lane3_data*}
  clk_core {apr_*}
  reg_clk {reg_req reg_write reg_addr* reg_wdata*}
}
set clocked_outputs {
  clk_core {llr_* scan_out*}
  reg_clk {reg_ack reg_rdata*}
}
foreach corner $corners {
  set file $dir/${design}_$corner.lib
  if {![file readable $file]} continue
  if {[catch {read_liberty $file} message]} {
    fail "[file tail $file] does not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    fail "[file tail $file] has no cell $design in library ${design}_$corner"
    continue
  }
  # Set the supplies apart, which write_timing_model lists as pins without arcs
  set found [dict create]
  set supplies {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus] || [$pin is_bundle]} continue
    set direction [get_property $pin direction]
    if {$direction in {power ground} || [get_name $pin] in {VDD VSS}} {
      lappend supplies [get_name $pin]
      continue
    }
    dict set found [get_name $pin] $direction
  }
  compare_ports "[file tail $file]" $found
  if {[lsort $supplies] ne {VDD VSS}} { fail "[file tail $file] supply pins are '$supplies', not VDD and VSS" }

  # Sort the arcs by role, clock and port
  set arcs [dict create]
  foreach set [$cell timing_arc_sets] {
    set from [$set from]
    set from_name [expr {$from eq "NULL" ? "" : [$from name]}]
    dict set arcs [$set role] $from_name [[$set to] name] 1
  }
  set counts {}
  foreach role [lsort [dict keys $arcs]] {
    set count 0
    dict for {from tos} [dict get $arcs $role] { incr count [dict size $tos] }
    lappend counts "$role $count"
  }
  note "[file tail $file]: arcs [join $counts {, }]"

  # Require setup and hold from each clock to each of its inputs, and clock to output to each output
  set missing 0
  foreach {clock patterns} $clocked_inputs {
    foreach role {setup hold} {
      foreach pattern $patterns {
        dict for {name direction} $found {
          if {$direction ne "input" || ![string match $pattern $name]} continue
          if {![dict exists $arcs $role $clock $name]} {
            if {$missing < 20} { fail "[file tail $file]: no $role arc from $clock to $name" }
            incr missing
          }
        }
      }
    }
  }
  foreach {clock patterns} $clocked_outputs {
    foreach pattern $patterns {
      dict for {name direction} $found {
        if {$direction ne "output" || ![string match $pattern $name]} continue
        if {![dict exists $arcs "Reg Clk to Q" $clock $name]} {
          if {$missing < 20} { fail "[file tail $file]: no clock-to-output arc from $clock to $name" }
          incr missing
        }
      }
    }
  }
  if {$missing} {
    fail "[file tail $file]: $missing clock arcs missing in all"
  } else {
    note "[file tail $file]: every clocked input has setup and hold arcs and every output a clock-to-output arc"
  }
}

# Order the corners by clock-to-output, which a session with several corners loaded gets wrong
set delays {}
foreach corner $corners {
  set file $dir/${design}_$corner.lib
  if {![file readable $file]} continue
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first {pin("llr_valid")} $text]
  if {$start < 0 || ![regexp -start $start {timing_type : rising_edge;\s*cell_rise\([^)]*\)\s*\{\s*index_1\([^)]*\);\s*values\("([0-9.]+)} \
      $text -> delay]} {
    fail "[file tail $file]: no clock-to-output table for llr_valid"
    continue
  }
  lappend delays $delay
}
note "clk_core to llr_valid at the smallest load: [join $delays { ns, }] ns ($corners)"
if {[llength $delays] == 3 && !([lindex $delays 0] > [lindex $delays 1] && [lindex $delays 1] > [lindex $delays 2])} {
  fail "the clock-to-output of llr_valid does not fall from the slow to the fast corner"
}

if {$failures} {
  puts "check-handoff: FAIL: $failures problems in $dir"
  exit 1
}
puts "check-handoff: PASS, every view in $dir reads back"
