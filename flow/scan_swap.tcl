# scan_replace crashes on this platform, so each flop is swapped for its SDFH
# twin here, keeping its name and nets. SI is connected when chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  [$block findBTerm $::env(SCAN_ENABLE_PORT)] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if { ![regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $cell] } {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {^(u_rst_core|u_rst_fab)\.} $name] } {
    lappend kept $name
    continue
  }
  if { [string match SDF* $cell] } {
    continue
  }
  if { ![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $cell -> drive vt] } {
    utl::error FLW 920 "Flop $name ($cell) has no scan twin"
  }

  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  set original [$inst getName]
  $inst rename "${original}_unscanned"
  set scan [odb::dbInst_create $block $twin $original]
  foreach term {D CLK QN} {
    set net [[$inst findITerm $term] getNet]
    if { $net ne "NULL" } {
      [$scan findITerm $term] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

puts "Scan flops: $swapped swapped; kept out of scan: [llength $kept]"
foreach name $kept {
  puts "  $name"
}

# The SDC's exceptions still hold the replaced flops, so the constraints are
# cleared and read again.
sta::clear_sta
read_sdc $::env(FLOW_SDC_FILE)
