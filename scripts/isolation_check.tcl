# Region boundary and flop lists for the isolation check

lassign $argv mode design output flop_list top_copy

set sequential {^(DFF|SDF|DHL|DLL|ICG)}
set output_pins {Y QN Q GCLK CON SN H L rd_out}
set region_outputs {}
set region_flops {}
set outside_flops {}
set macros {}

# Turn hierarchy components into a path below the bench
proc bench_path {components} {
  set path dut
  foreach component $components {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $component]} {
      append path .$component
    } else {
      append path ".\\$component "
    }
  }
  return $path
}

proc net_path {net} {
  if {[string index $net 0] eq "\\"} {
    return "dut.$net "
  }
  return dut.$net
}

proc in_region {components} {
  set first [lindex $components 0]
  return [expr {$first eq "u_gated" || [string match u_gated/* $first] || [string match u_gated.* $first]}]
}

proc read_text {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

if {$mode eq "rtl"} {
  # Read the region's outputs and the nets that they drive at the top
  set ports [regexp -all -inline {output\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)} [read_text $design/vgu_gated.sv]]
  set top [read_text $design/vgu.sv]
  if {![regexp {u_gated\s*\(([^;]*)\);} $top -> connections]} {
    puts "isolation_check: no instance u_gated in $design/vgu.sv"
    exit 1
  }
  foreach {match name} $ports {
    if {![regexp "\\.$name\\s*\\(\\s*(\\w+)\\s*\\)" $connections -> net]} {
      puts "isolation_check: output $name of u_gated is not connected to a plain net"
      exit 1
    }
    lappend region_outputs "dut.$net"

    # Declare the net as a wire, because Icarus forces no variable that a port drives
    if {![regsub -line "^(\\s*)logic(\\s+(?:\\\[\[^\\\]\]*\\\]\\s*)*$net\\s*;)" $top {\1wire\2} top]} {
      puts "isolation_check: no declaration of $net in $design/vgu.sv"
      exit 1
    }
  }
  set channel [open $top_copy w]
  puts -nonewline $channel $top
  close $channel

  set seen {}
  foreach line [split [read_text $flop_list] \n] {
    regsub {^[^/]*/} $line {} name
    regsub {^\$driver\$} $name {} name
    regsub {(\[[0-9:]+\])+$} $name {} name
    if {$name eq "" || [string index $name 0] eq "$" || [dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set components [split $name .]
    if {[lindex $components end] eq "rd_out"} {
      lappend macros [bench_path [lrange $components 0 end-1]]
    } elseif {[in_region $components]} {
      lappend region_flops [list [bench_path $components] {}]
    } else {
      lappend outside_flops [list [bench_path $components] {}]
    }
  }
} else {
  # Split the netlist into modules and statements
  set text [read_text $design]
  regsub -all {\(\*.*?\*\)} $text {} text
  regsub -all {//[^\n]*} $text {} text
  set modules [dict create]
  set name ""
  foreach line [split $text \n] {
    if {[regexp {^\s*module\s+(\\\S+|[\w$]+)} $line -> name]} {
      set name [string trimleft $name \\]
      set body {}
      set line ""
    } elseif {[regexp {^\s*endmodule} $line]} {
      dict set modules $name [join $body \n]
      set name ""
      continue
    }
    if {$name ne ""} {
      lappend body $line
    }
  }
  if {![dict exists $modules vgu]} {
    puts "isolation_check: no module vgu in $design"
    exit 1
  }

  # Collect each module's outputs and instances
  proc statements {body} {
    set outputs {}
    set instances {}
    foreach statement [split $body {;}] {
      set statement [string trim $statement]
      if {[regexp {^output\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)} $statement -> name]} {
        lappend outputs $name
      } elseif {[regexp {^(input|output|inout|wire|reg|assign|supply0|supply1|tri)\M} $statement]} {
        continue
      } elseif {[regexp {^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> type name connections]} {
        set pins [dict create]
        foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
          dict set pins $pin $net
        }
        lappend instances [list [string trimleft $type \\] [string trimleft $name \\] $pins]
      }
    }
    return [list $outputs $instances]
  }

  # Walk the hierarchy from the top and sort the leaf cells
  proc walk {module components} {
    global modules parsed sequential output_pins region_flops outside_flops macros leaves
    if {![dict exists $parsed $module]} {
      dict set parsed $module [statements [dict get $modules $module]]
    }
    foreach instance [lindex [dict get $parsed $module] 1] {
      lassign $instance type name pins
      set path [concat $components [list $name]]
      if {[dict exists $modules $type]} {
        walk $type $path
        continue
      }
      lappend leaves [list $path $type $pins]
      if {[string match fakeram* $type]} {
        lappend macros [bench_path $path]
      } elseif {[regexp $sequential $type]} {
        set pin ""
        foreach candidate $output_pins {
          if {[dict exists $pins $candidate]} {
            set pin $candidate
            break
          }
        }
        if {[in_region $path]} {
          # A clock gate's latch is open while the clock is stopped low, so it follows its enable
          if {[string match ICG* $type]} {
            set pin ""
          }
          lappend region_flops [list [bench_path $path] $pin]
        } elseif {$pin ne ""} {
          lappend outside_flops [list [bench_path $path] $pin]
        }
      }
    }
  }

  set parsed [dict create]
  set leaves {}
  walk vgu {}
  set top [dict get $parsed vgu]
  set gated_type ""
  foreach instance [lindex $top 1] {
    if {[lindex $instance 1] eq "u_gated" && [dict exists $modules [lindex $instance 0]]} {
      set gated_type [lindex $instance 0]
    }
  }

  if {$gated_type ne ""} {
    # Hierarchical netlist: force the output ports of the region instance
    foreach name [lindex [dict get $parsed $gated_type] 0] {
      lappend region_outputs [bench_path [list u_gated [string trimleft $name \\]]]
    }
  } else {
    # Flat netlist: force every net that a region cell drives and a cell or port outside reads
    set driven [dict create]
    set read_outside [dict create]
    foreach name [lindex $top 0] {
      dict set read_outside $name 1
    }
    foreach leaf $leaves {
      lassign $leaf path type pins
      set region [in_region $path]
      dict for {pin net} $pins {
        foreach token [regexp -all -inline {\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?} $net] {
          if {$region && [lsearch -exact $output_pins $pin] >= 0} {
            dict set driven $token 1
          } elseif {!$region} {
            dict set read_outside $token 1
          }
        }
      }
    }
    foreach net [dict keys $driven] {
      if {[dict exists $read_outside $net] || [dict exists $read_outside [regsub {\[\d+\]$} $net {}]]} {
        lappend region_outputs [net_path $net]
      }
    }
  }
}

# Find the scan outputs of the region's chains, which leave through clamps that the flow adds
set region_scan_outputs 0
if {$mode eq "netlist"} {
  foreach {match port} [regexp -all -inline {scan_out_clamp_(\d+)} [dict get $modules vgu]] {
    set region_scan_outputs [expr {$region_scan_outputs | (1 << $port)}]
  }
}

# Write the tasks that the bench includes
set channel [open $output w]
puts $channel "  localparam logic \[14:0\] REGION_SCAN_OUTPUTS = 15'h[format %04x $region_scan_outputs];"
puts $channel "  localparam int REGION_OUTPUTS = [llength $region_outputs];"
puts $channel "  localparam int REGION_FLOPS = [llength $region_flops];"
puts $channel "  localparam int OUTSIDE_FLOPS = [llength $outside_flops];"
puts $channel "  localparam int MACROS = [llength $macros];\n"

puts $channel "  task automatic force_region_outputs();"
foreach path $region_outputs {
  puts $channel "    force $path = 'x;"
}
puts $channel "  endtask\n"

puts $channel "  task automatic release_region_outputs();"
foreach path $region_outputs {
  puts $channel "    release $path;"
}
puts $channel "  endtask\n"

puts $channel "  function automatic int region_outputs_known();"
puts $channel "    int count = 0;"
foreach path $region_outputs {
  puts $channel "    if (!\$isunknown($path)) count++;"
}
puts $channel "    return count;"
puts $channel "  endfunction\n"

# A cell's notifier change sets its state to X, as a timing violation would
puts $channel "  task automatic corrupt_region_flops();"
foreach flop $region_flops {
  lassign $flop path pin
  if {$mode eq "rtl"} {
    puts $channel "    $path = 'x;"
  } else {
    puts $channel "    $path.notifier = $path.notifier !== 1'b1;"
  }
}
puts $channel "  endtask\n"

puts $channel "  function automatic int region_flops_known(input bit report);"
puts $channel "    int count = 0;"
foreach flop $region_flops {
  lassign $flop path pin
  if {$mode ne "rtl" && $pin eq ""} {
    continue
  }
  set signal [expr {$pin eq "" ? $path : "$path.$pin"}]
  set label [string map {\\ {} \" {}} $signal]
  puts $channel "    if (!\$isunknown($signal)) begin count++; if (report) \$display(\"  known region flop %s\", \"$label\"); end"
}
puts $channel "    return count;"
puts $channel "  endfunction\n"

puts $channel "  function automatic int unknown_past_clamps(input bit report);"
puts $channel "    int count = 0;"
foreach flop $outside_flops {
  lassign $flop path pin
  set signal [expr {$pin eq "" ? $path : "$path.$pin"}]
  set label [string map {\\ {} \" {}} $signal]
  puts $channel "    if (\$isunknown($signal)) begin count++; if (report) \$display(\"  unknown flop %s\", \"$label\"); end"
}
foreach path $macros {
  set label [string map {\\ {} \" {}} $path]
  puts $channel "    if (\$isunknown($path.ce_in) || \$isunknown($path.we_in) || ($path.ce_in && \$isunknown($path.addr_in))"
  puts $channel "        || ($path.ce_in && $path.we_in && \$isunknown($path.wd_in)) || \$isunknown($path.rd_out)) begin"
  puts $channel "      count++; if (report) \$display(\"  unknown macro pin at %s\", \"$label\"); end"
}
puts $channel "    return count;"
puts $channel "  endfunction"
close $channel

puts "isolation_check: [llength $region_outputs] region outputs, [llength $region_flops] region flops,\
  [llength $outside_flops] flops outside, [llength $macros] macros"
if {[llength $region_outputs] == 0 || [llength $region_flops] == 0 || [llength $outside_flops] == 0
    || [llength $macros] == 0} {
  puts "isolation_check: an empty list means that the netlist was not parsed"
  exit 1
}
