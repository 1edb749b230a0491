# CANONICAL GLOBAL-ROUTE DATABASE
# Runs in a session of its own between global and detailed routing
# (flow.mk, target canonical).
#
# Two runs of one commit can write global-route databases that hold the same
# design and still differ in bytes: cells that the clock tree and repair
# stages add reuse the numbers of freed database objects, and which freed
# numbers they get differed from global placement on. DEF carries no object
# numbers, so the database is written as DEF with its route guides, emptied,
# and read again: every object is then numbered in DEF order, and the
# detailed router, which walks objects by number, gets one input for one
# design.
#
# What DEF does not carry is saved before and restored after: the soft flag
# of the placement blockages, the block's properties (bus bit order, the
# repair limits) and the global connection rules (which the final stage's
# global_connect applies to the cells added later). The round trip
# must lose nothing else: the DEF and the guides written again from the new
# database must equal the first ones byte for byte, and the attributes that
# DEF does not carry (listed in proc private_state) must be equal; otherwise
# the session fails and leaves no output.
#
# Inputs (environment): CANONICAL_IN, the database; CANONICAL_OUT, where the
# canonical database goes; CANONICAL_WORK, a folder for the DEF and guides.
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
  foreach object [concat [list $block] [$block getInsts] [$block getNets]] {
    foreach prop [property_values $object] {
      lappend lines "property [$object getName] $prop"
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

set in_db [require_env CANONICAL_IN]
set out_db [require_env CANONICAL_OUT]
set work [require_env CANONICAL_WORK]
file mkdir $work
file delete -force $out_db

read_db $in_db
set block [ord::get_db_block]
if { [odb::dbBoolProperty_find $block crimper_canonical] ne "NULL" } {
  puts "canonical_db: $in_db is canonical already, nothing written"
  exit 0
}

sort_net_terminals
set first_def [file join $work first.def]
set first_guides [file join $work first.guide]
write_def $first_def
write_guides $first_guides
set state_before [private_state $block]

# Saved: blockages that are soft, by box; the global connection rules.
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend soft_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set block_properties [property_values $block]
set rules {}
foreach rule [$block getGlobalConnects] {
  set region [$rule getRegion]
  lappend rules [list [[$rule getNet] getName] \
    [expr { $region eq "NULL" ? "" : [$region getName] }] \
    [$rule getInstPattern] [$rule getPinPattern]]
}

# The DEF reader refuses a blockage that is both soft and partial
# (DEFPARS-6543), so the DEF that is read has the soft flag taken off; it is
# set again below from the saved boxes.
set text [read_text $first_def]
set soft_partial [regsub -all {\+ SOFT \+ PARTIAL} $text {+ PARTIAL} text]
if { $soft_partial != [llength $soft_boxes] } {
  error "canonical_db: [llength $soft_boxes] soft blockages, $soft_partial written as soft and partial"
}
set read_def_path [file join $work read.def]
write_text $read_def_path $text

# The masters' pins hold the global router's pin access points, which belong
# to the block: destroyed with it, they would be left dangling (the detailed
# router then crashed reading them). They are cleared first, and the detailed
# router computes pin access again.
set cleared 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set sets [llength [$mpin getPinAccess]]
        for { set index 0 } { $index < $sets } { incr index } {
          $mpin clearPinAccess $index
        }
        incr cleared $sets
      }
    }
  }
}
puts "canonical_db: $cleared pin access lists of master pins cleared"

odb::dbChip_destroy [$block getChip]
read_def $read_def_path
set read_guides_path [file join $work read.guide]
reverse_guides $first_guides $read_guides_path
read_guides $read_guides_path
set block [ord::get_db_block]

foreach prop $block_properties {
  lassign $prop class name value
  odb::db${class}Property_create $block $name $value
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $soft_boxes } {
    $blockage setSoft
  }
}
foreach rule $rules {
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
set state_after [private_state $block]
if { $state_before ne $state_after } {
  foreach line $state_before {
    if { $line ni $state_after } { lappend problems "lost: $line" }
  }
  foreach line $state_after {
    if { $line ni $state_before } { lappend problems "new: $line" }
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
  [llength $soft_boxes] soft blockages, [llength $block_properties] block properties and\
  [llength $rules] global connection rules restored;\
  DEF, guides and [llength $state_after] other attributes equal after the round trip"
