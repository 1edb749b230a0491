source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set failures {}
proc fail { check message } {
  lappend ::failures "$check: $message"
}

# CONSTRAINTS THAT MATCH NOTHING
# The flow's own SDC is read again here, and every object that it names must
# exist in the placed netlist.
tee -variable sdc_log -quiet [list read_sdc $::env(SDC_FILE)]
set unmatched 0
foreach line [split $sdc_log "\n"] {
  if { [regexp -nocase {not found|matches no|no match} $line] } {
    incr unmatched
    puts $line
  }
}
if { $unmatched > 0 } {
  fail sdc "$unmatched constraint objects match nothing in $::env(SDC_FILE)"
}

# UNCONSTRAINED ENDPOINTS
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
tee -variable setup_log -quiet [list check_setup -verbose -unconstrained_endpoints]
set endpoints 0
foreach line [split $setup_log "\n"] {
  if { [regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> count] } {
    set endpoints $count
  }
}
if { $endpoints > 0 } {
  puts $setup_log
  fail timing "$endpoints unconstrained endpoints"
}

# MACROS
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] == 0 } {
  fail macros "no macros in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail macros "$name lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    fail macros "$name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MY MX R180} } {
    fail macros "$name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if { $other eq $inst || [string compare [$other getName] $name] < 0 } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail macros "$name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on a net of its kind, each supply net
# has a grid and block pins, and the grid reaches every memory on M4.
set supply_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend supply_nets $net
  }
}
if { [llength $supply_nets] < 2 } {
  fail supply "expected a power and a ground net, found [llength $supply_nets]"
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr open_pins
      if { $open_pins <= 10 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
      }
    }
  }
}
if { $open_pins > 0 } {
  fail supply "$open_pins supply pins not connected to a supply net"
}
foreach net $supply_nets {
  set name [$net getName]
  if { [llength [$net getSWires]] == 0 } {
    fail supply "$name has no grid"
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    incr pins [llength [$bterm getBPins]]
  }
  if { $pins == 0 } {
    fail supply "$name has no block pins"
  }
  set m4_vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] } {
        continue
      }
      set via [$wire getTechVia]
      if { $via eq "NULL" } {
        set via [$wire getBlockVia]
      }
      if { [[$via getBottomLayer] getName] eq "M4" } {
        lappend m4_vias [list [$wire xMin] [$wire yMin]]
      }
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set vias 0
    foreach point $m4_vias {
      lassign $point x y
      if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        incr vias
      }
    }
    if { $vias == 0 } {
      fail supply "$name does not reach [$inst getName] on M4"
    }
  }
}

# VERDICT
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS constraints, endpoints, [llength $macros] macros and [llength $supply_nets] supply nets"
