# Kit libraries of a corner

proc need {path} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
  return $path
}

# List the Liberty files that time the netlists at a corner
# The pad library of each corner is the one that the chip's sign-off configuration names. The kit's fast SRAM
# views are characterized at -55 C, so each SRAM view is found by its corner role.
proc corner_libraries {corner config netlists} {
  set handle [open [need $config]]
  set pad_libs {}
  set current ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*\[\[corner\]\]} $line]} {
      set current ""
    } elseif {[regexp {^\s*\[} $line]} {
      set current "-"
    } elseif {$current ne "-" && [regexp {^\s*name\s*=\s*"([^"]+)"} $line -> name]} {
      set current $name
    } elseif {$current ni {"" "-"} && [regexp {^\s*extra_lib\s*=\s*\[(.*)\]} $line -> items]} {
      foreach item [regexp -all -inline {"[^"]+"} $items] {
        dict lappend pad_libs $current [string map [list {$PDK_ROOT} $::env(PDK_ROOT)] [string trim $item {"}]]
      }
    }
  }
  close $handle
  if {![dict exists $pad_libs $corner]} {
    error "$config names no pad library for corner $corner"
  }
  if {![regexp {^(slow|typ|fast)_} $corner -> role]} {
    error "corner $corner is neither slow, typ nor fast"
  }

  set macros {}
  foreach netlist $netlists {
    set handle [open [need $netlist]]
    foreach {all name} [regexp -all -inline -line {^\s*(RM_IHPSG13_\w+)\s} [read $handle]] {
      dict set macros $name 1
    }
    close $handle
  }
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  # The standard cells are timed with the views that the flow and the sign-off read (FLAT_STDCELL_LIB_DIR, the flow's
  # platform folder), so that flat timing differs from the sign-off of each level only by the hierarchy. The kit's
  # own copy under libs.ref is a later revision with larger pin capacitances and delays.
  if {![info exists ::env(FLAT_STDCELL_LIB_DIR)] || $::env(FLAT_STDCELL_LIB_DIR) eq ""} {
    error "FLAT_STDCELL_LIB_DIR is not set"
  }
  set libs [list [need $::env(FLAT_STDCELL_LIB_DIR)/sg13g2_stdcell_$corner.lib]]
  foreach name [dict keys $macros] {
    set views [glob -nocomplain $kit/sg13g2_sram/lib/${name}_${role}_*.lib]
    if {[llength $views] != 1} {
      error "[llength $views] $role views of $name in $kit/sg13g2_sram/lib"
    }
    lappend libs [lindex $views 0]
  }
  foreach path [dict get $pad_libs $corner] {
    lappend libs [need $path]
  }
  return $libs
}

# Read the libraries and link the chip over the channel's netlist
# Bond pads are drawn cover cells with no function, so they are the one kind allowed to stay black boxes.
proc link_chip {libs channel_netlist chip_netlist} {
  foreach path $libs {
    read_liberty $path
  }
  read_verilog $channel_netlist
  read_verilog $chip_netlist
  sta::redirect_string_begin
  set failed [catch {link_design tia_chip} message]
  sta::redirect_string_end
  if {$failed} {
    error "link_design: $message"
  }
  set black_boxes {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL" && ![string match bondpad_* $cell]} {
      lappend black_boxes "[get_full_name $inst] ($cell)"
    }
  }
  return $black_boxes
}
