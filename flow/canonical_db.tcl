# CANONICAL GLOBAL-ROUTE DATABASE
# Runs in a session of its own between global and detailed routing
# (flow.mk, target canonical).
#
# Two runs of one commit can write global-route databases that hold the same
# design and still differ in bytes: cells that the clock tree and repair
# stages add reuse the numbers of freed database objects, and which freed
# numbers they get differed from global placement on. DEF carries no object
# numbers, so the database is written as DEF with its route guides and read
# again into a new database: every object is then numbered in DEF order, and
# the detailed router, which walks objects by number, gets one input for one
# design.
#
# Two sessions (CANONICAL_STEP): "write" reads the global-route database and
# writes the DEF, the guides and what DEF does not carry (state.tcl); "read"
# starts from an empty database, reads the technology and cell LEFs in the
# order the flow's first stage reads them, then the DEF and the guides, and
# restores the rest. A new session is needed: the first version read the DEF
# into the same database after destroying its chip, and the detailed router
# crashed on that database in its pin access reader (dbMPin::getPinAccess;
# run record canonical-a), also with the masters' pin access lists cleared.
#
# What DEF does not carry is saved before and restored after: the soft flag
# of the placement blockages, the properties of the block (bus bit order, the
# repair limits), of instances and of nets, and the global connection rules
# (which the final stage's global_connect applies to the cells added later),
# the signal type of the masters' terminals where the flow changed it, and
# the block's routing layer range for signal and clock nets, which
# set_routing_layers writes and which detailed_route's layer options now defer
# to (without it the read database had signal layers M2 to Pad and no clock
# layers; run record canonical-c).
# The database's own access points, which DEF does not carry either, are not
# restored: the detailed router computes its pin access again.
# The round trip must lose nothing else: the DEF and the guides written again
# from the new database must equal the first ones byte for byte, and the
# attributes that DEF does not carry (proc private_state) and the libraries
# (proc library_state) must be equal; otherwise the session fails and leaves
# no output.
#
# Inputs (environment): CANONICAL_STEP, write or read; CANONICAL_IN, the
# database; CANONICAL_OUT, where the canonical database goes; CANONICAL_WORK,
# a folder for the DEF, the guides and the saved state; TECH_LEF, SC_LEF and
# ADDITIONAL_LEFS as the flow sets them.
# A database that already carries the property crimper_canonical is left
# alone and nothing is written.

source $::env(FLOW_DIR)/net_order.tcl

proc require_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "canonical_db: $name is not set"
  }
  return $::env($name)
}

# Attributes that DEF does not carry, one line each, in name order.
proc private_state { block } {
  set lines {}
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] } {
      lappend lines "inst_dont_touch [$inst getName]"
    }
  }
  foreach net [$block getNets] {
    if { [$net isDoNotTouch] } {
      lappend lines "net_dont_touch [$net getName]"
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend lines "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
      soft [$blockage isSoft] density [$blockage getMaxDensity]"
  }
  foreach rule [$block getGlobalConnects] {
    set region [$rule getRegion]
    set region_name [expr { $region eq "NULL" ? "-" : [$region getName] }]
    lappend lines "global_connect [[$rule getNet] getName] $region_name\
      [$rule getInstPattern] [$rule getPinPattern]"
  }
  lappend lines "routing_layers signal [$block getMinRoutingLayer] [$block getMaxRoutingLayer]\
    clock [$block getMinLayerForClock] [$block getMaxLayerForClock]"
  foreach object [concat [list $block] [$block getInsts] [$block getNets]] {
    foreach prop [property_values $object] {
      lappend lines "property [$object getName] $prop"
    }
  }
  return [lsort $lines]
}

# The technology layers and the masters with their pins and shapes, one line
# each, in name order.
proc library_state { } {
  set lines {}
  set db [ord::get_db]
  foreach layer [[$db getTech] getLayers] {
    lappend lines "layer [$layer getName] [$layer getType] [$layer getDirection]\
      [$layer getWidth] [$layer getPitch]"
  }
  foreach lib [$db getLibs] {
    foreach site [$lib getSites] {
      lappend lines "site [$lib getName] [$site getName] [$site getWidth] [$site getHeight]"
    }
    foreach master [$lib getMasters] {
      set name [$master getName]
      set site [$master getSite]
      lappend lines "master [$lib getName] $name [$master getType] [$master getWidth]\
        [$master getHeight] [expr { $site eq "NULL" ? "-" : [$site getName] }]"
      foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin]\
              [$box xMax] [$box yMax]]
          }
        }
        lappend lines "pin $name [$mterm getName] [$mterm getSigType] [$mterm getIoType]\
          [lsort $shapes]"
      }
      set obstructions {}
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        lappend obstructions [list [expr { $layer eq "NULL" ? "-" : [$layer getName] }]\
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend lines "obstructions $name [lsort $obstructions]"
    }
  }
  return [lsort $lines]
}

# The properties of an object, as {class name value} in name order.
proc property_values { object } {
  set values {}
  foreach prop [odb::dbProperty_getProperties $object] {
    set name [$prop getName]
    set found 0
    foreach class {Bool Int Double String} {
      set typed [odb::db${class}Property_find $object $name]
      if { $typed ne "NULL" } {
        lappend values [list $class $name [$typed getValue]]
        set found 1
        break
      }
    }
    if { !$found } {
      error "canonical_db: property '$name' of [$object getName] has a type that is not copied"
    }
  }
  return [lsort -index 1 $values]
}

# read_guides puts each net's guides in the reverse of the file's order, so
# the file that is read lists them last to first.
proc reverse_guides { in_path out_path } {
  set out {}
  set net_lines {}
  foreach line [split [string trimright [read_text $in_path] "\n"] "\n"] {
    if { $line eq "(" } {
      lappend out $line
      set net_lines {}
      set inside 1
    } elseif { $line eq ")" } {
      lappend out {*}[lreverse $net_lines] $line
      set inside 0
    } elseif { [info exists inside] && $inside } {
      lappend net_lines $line
    } else {
      lappend out $line
    }
  }
  write_text $out_path "[join $out "\n"]\n"
}

proc read_text { path } {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text { path text } {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

set step [require_env CANONICAL_STEP]
set in_db [require_env CANONICAL_IN]
set out_db [require_env CANONICAL_OUT]
set work [require_env CANONICAL_WORK]
set first_def [file join $work first.def]
set first_guides [file join $work first.guide]
set read_def_path [file join $work read.def]
set read_guides_path [file join $work read.guide]
set state_path [file join $work state.tcl]

if { $step eq "write" } {
  file delete -force $work $out_db
  file mkdir $work
  read_db $in_db
  set block [ord::get_db_block]
  if { [odb::dbBoolProperty_find $block crimper_canonical] ne "NULL" } {
    puts "canonical_db: $in_db is canonical already, nothing written"
    exit 0
  }

  sort_net_terminals
  write_def $first_def
  write_guides $first_guides

  # Saved: blockages that are soft, by box; the properties of the block,
  # instances and nets; the global connection rules; and, for the check,
  # the private state and the libraries.
  set soft_boxes {}
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      set box [$blockage getBBox]
      lappend soft_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set properties {}
  foreach kind {inst net} objects [list [$block getInsts] [$block getNets]] {
    foreach object $objects {
      set values [property_values $object]
      if { [llength $values] > 0 } {
        lappend properties [list $kind [$object getName] $values]
      }
    }
  }
  set rules {}
  foreach rule [$block getGlobalConnects] {
    set region [$rule getRegion]
    lappend rules [list [[$rule getNet] getName] \
      [expr { $region eq "NULL" ? "" : [$region getName] }] \
      [$rule getInstPattern] [$rule getPinPattern]]
  }
  # The signal type of the masters' terminals: the flow sets the memories'
  # clk to CLOCK (from the Liberty clock pin, at floorplan), which their LEF
  # gives as SIGNAL.
  set terminal_types {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        lappend terminal_types [list [$master getName] [$mterm getName] [$mterm getSigType]]
      }
    }
  }
  set routing_layers [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
    [$block getMinLayerForClock] [$block getMaxLayerForClock]]
  set saved [dict create \
    soft_boxes $soft_boxes \
    routing_layers $routing_layers \
    terminal_types $terminal_types \
    block_properties [property_values $block] \
    properties $properties \
    rules $rules \
    private_state [private_state $block] \
    library_state [library_state]]
  write_text $state_path "set saved [list $saved]\n"

  # The DEF reader refuses a blockage that is both soft and partial
  # (DEFPARS-6543), so the DEF that is read has the soft flag taken off; it
  # is set again from the saved boxes.
  set text [read_text $first_def]
  set soft_partial [regsub -all {\+ SOFT \+ PARTIAL} $text {+ PARTIAL} text]
  if { $soft_partial != [llength $soft_boxes] } {
    error "canonical_db: [llength $soft_boxes] soft blockages, $soft_partial written as soft and partial"
  }
  write_text $read_def_path $text
  reverse_guides $first_guides $read_guides_path
  puts "canonical_db: $in_db written as DEF and guides to $work"
  exit 0
}

if { $step ne "read" } {
  error "canonical_db: CANONICAL_STEP is '$step', not write or read"
}
if { [ord::get_db_block] ne "NULL" || [llength [[ord::get_db] getLibs]] > 0 } {
  error "canonical_db: the read step needs an empty database"
}
if { ![file exists $state_path] } {
  error "canonical_db: $state_path not found; run the write step first"
}
source $state_path

read_lef [require_env TECH_LEF]
read_lef [require_env SC_LEF]
if { [info exists ::env(ADDITIONAL_LEFS)] } {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
set retyped {}
foreach entry [dict get $saved terminal_types] {
  lassign $entry master_name mterm_name type
  set master [[ord::get_db] findMaster $master_name]
  set mterm [expr { $master eq "NULL" ? "NULL" : [$master findMTerm $mterm_name] }]
  if { $mterm eq "NULL" } {
    error "canonical_db: terminal $master_name/$mterm_name not found in the LEFs"
  }
  if { [$mterm getSigType] ne $type } {
    $mterm setSigType $type
    lappend retyped "$master_name/$mterm_name $type"
  }
}
puts "canonical_db: master terminals given the flow's signal type: [llength $retyped] ([join $retyped {, }])"

read_def $read_def_path
read_guides $read_guides_path
set block [ord::get_db_block]

foreach prop [dict get $saved block_properties] {
  lassign $prop class name value
  odb::db${class}Property_create $block $name $value
}
foreach entry [dict get $saved properties] {
  lassign $entry kind name values
  set object [expr { $kind eq "inst" ? [$block findInst $name] : [$block findNet $name] }]
  if { $object eq "NULL" } {
    error "canonical_db: $kind $name, which has properties, not found after read_def"
  }
  foreach prop $values {
    lassign $prop class prop_name value
    odb::db${class}Property_create $object $prop_name $value
  }
}
set soft_boxes [dict get $saved soft_boxes]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $soft_boxes } {
    $blockage setSoft
  }
}
lassign [dict get $saved routing_layers] min_layer max_layer min_clock max_clock
$block setMinRoutingLayer $min_layer
$block setMaxRoutingLayer $max_layer
$block setMinLayerForClock $min_clock
$block setMaxLayerForClock $max_clock
foreach rule [dict get $saved rules] {
  lassign $rule net_name region_name inst_pattern pin_pattern
  set net [$block findNet $net_name]
  set region [expr { $region_name eq "" ? "NULL" : [$block findRegion $region_name] }]
  if { $net eq "NULL" || $region eq "" } {
    error "canonical_db: global connection rule $rule has no net or region after read_def"
  }
  odb::dbGlobalConnect_create $net $region $inst_pattern $pin_pattern
}

# The round trip must have lost nothing.
set second_def [file join $work second.def]
set second_guides [file join $work second.guide]
write_def $second_def
write_guides $second_guides
set problems {}
if { [read_text $first_def] ne [read_text $second_def] } {
  lappend problems "the DEF written again differs from the first ($first_def, $second_def)"
}
if { [read_text $first_guides] ne [read_text $second_guides] } {
  lappend problems "the guides written again differ from the first ($first_guides, $second_guides)"
}
foreach {name before after} [list \
    private [dict get $saved private_state] [private_state $block] \
    library [dict get $saved library_state] [library_state]] {
  if { $before ne $after } {
    foreach line $before {
      if { $line ni $after } { lappend problems "$name state lost: $line" }
    }
    foreach line $after {
      if { $line ni $before } { lappend problems "$name state new: $line" }
    }
  }
}
if { [llength $problems] > 0 } {
  foreach problem [lrange $problems 0 19] {
    puts "canonical_db: $problem"
  }
  error "canonical_db: the round trip through DEF changed the database ([llength $problems] differences)"
}

odb::dbBoolProperty_create $block crimper_canonical 1
write_db $out_db
puts "canonical_db: $in_db written as $out_db in DEF order;\
  [llength $soft_boxes] soft blockages, [llength [dict get $saved block_properties]] block\
  properties, [llength [dict get $saved properties]] instances and nets with properties and\
  [llength [dict get $saved rules]] global connection rules and the routing layers\
  ([dict get $saved routing_layers]) restored; DEF, guides,\
  [llength [dict get $saved private_state]] other attributes and\
  [llength [dict get $saved library_state]] library lines equal after the round trip"
