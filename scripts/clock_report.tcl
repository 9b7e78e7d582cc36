# Clock arrivals and hold buffers by group

foreach lib $::env(VGU_LIBS) {
  read_liberty $lib
}
read_db $::env(VGU_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(VGU_SDC_FILE)
if {[info exists ::env(VGU_SPEF)] && $::env(VGU_SPEF) ne ""} {
  read_spef $::env(VGU_SPEF)
  set parasitics "[file tail $::env(VGU_SPEF)]"
} else {
  source $::env(VGU_RC_FILE)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set block [ord::get_db_block]
puts "clock_report: [file tail $::env(VGU_DATABASE)], $::env(VGU_CORNER) corner, $parasitics"

source [file join [file dirname [info script]] arrival_spread.tcl]

# Return the clock arrival at each register clock pin of a list of instances
proc clock_arrivals {insts} {
  set arrivals {}
  foreach inst $insts {
    set pin [get_pins -quiet "[get_full_name $inst]/CLK"]
    if {$pin eq ""} {
      set pin [get_pins -quiet "[get_full_name $inst]/clk"]
    }
    if {$pin ne ""} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# Collect the register groups
set clk_regs [all_registers -clock [get_clocks clk] -cells]
set fclk_regs [all_registers -clock [get_clocks fclk] -cells]
# Keep the flip-flops of a list of cells, leaving out clock gates
proc flops {cells} {
  set kept {}
  foreach cell $cells {
    if {[string match *DF* [get_property $cell ref_name]]} {
      lappend kept $cell
    }
  }
  return $kept
}

set request_regs [flops [get_fanout -from [get_ports {req_valid req_wide req_elem* req_tag*}] -flat -endpoints_only -only_cells]]
set fill_regs [flops [get_fanout -from [get_ports {fill_valid fill_bank* fill_row* fill_data*}] -flat -endpoints_only -only_cells]]
set result_regs [flops [get_fanin -to [get_ports {res_*}] -flat -startpoints_only -only_cells]]
set port_regs [concat $request_regs $fill_regs $result_regs]
set read_regs {}
foreach cell $clk_regs {
  if {[string match u_gated/u_read_reg/* [get_full_name $cell]]} {
    lappend read_regs $cell
  }
}
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins "[$inst getName]/clk"
  }
}

# Report arrivals at the corner loaded, and the port registers against the mean of every clk register
puts [format "%-28s %6s %8s %8s %8s %8s" group count min mean max spread]
foreach {label cells} [list "request port registers" $request_regs "fill port registers" $fill_regs \
    "result port registers" $result_regs "all port registers" $port_regs "read registers" $read_regs \
    "clk registers" $clk_regs "fclk registers" $fclk_regs] {
  lassign [spread [clock_arrivals $cells]] low mean high far
  puts [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $cells] $low $mean $high $far]
}
lassign [spread [clock_arrivals $clk_regs]] low clk_mean high far
set port_far 0.0
set over 0
foreach arrival [clock_arrivals $port_regs] {
  set port_far [expr {max($port_far, abs($arrival - $clk_mean))}]
  if {abs($arrival - $clk_mean) > $::env(VGU_PORT_SKEW_LIMIT)} {
    incr over
  }
}
puts [format "port registers: largest distance from the clk registers' mean %.1f ps, %d beyond %s ps" $port_far $over \
  $::env(VGU_PORT_SKEW_LIMIT)]
foreach pin $sram_pins {
  puts [format "%-28s %6d %8.1f" $pin 1 [get_property [get_pins $pin] arrival_max_rise]]
}

# Sort hold buffers by the path they delay: follow each chain to its loads and name the group by the chain's
# driver and endpoint
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set driver ""
  set net $input_net
  for {set depth 0} {$depth < 100} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || ![string match BUF* [[$next getMaster] getName]]} {
      set driver $next
      break
    }
    set net [[$next findITerm A] getNet]
  }
  set group other
  if {[llength [$net getBTerms]]} {
    set port [[lindex [$net getBTerms] 0] getName]
    set group [expr {[string match scan_in* $port] ? "scan input" : "input port [regsub {\[.*} $port {}]"}]
  } elseif {$driver ne "" && [[$driver getMaster] isBlock]} {
    set group "read data"
  } else {
    set frontier [list [[$inst findITerm Y] getNet]]
    set endpoints {}
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
          lappend frontier [[$load findITerm Y] getNet]
        } else {
          lappend endpoints $iterm
        }
      }
    }
    foreach iterm $endpoints {
      set pin [[$iterm getMTerm] getName]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set group [expr {[string match wd_in* $pin] ? "SRAM write data" : "SRAM address and control"}]
      } elseif {$pin eq "SI"} {
        set group "scan input"
      } else {
        regsub -all {\\?\[[0-9]+\\?\]} [[$iterm getInst] getName] {} stem
        regsub {\$_.*$} $stem {} stem
        set group "register $stem"
      }
      break
    }
  }
  dict incr groups $group
}
set total 0
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  puts [format "hold buffers %-36s %6d" $group $count]
  incr total $count
}
puts [format "hold buffers %-36s %6d" total $total]
