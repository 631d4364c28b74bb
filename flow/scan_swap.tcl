# ============================================================================
# scan_swap.tcl
# Swap every plain flop for its scan twin
# ============================================================================

# ASAP7 has no scan flop with a reset, so the reset synchronizers (DFFASRHQN)
# stay as they are. DFFHQN and SDFH both store the complement and drive QN,
# so the swap keeps the function. SI stays open until the chains are
# stitched after the first global placement.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
set plain   {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}

foreach inst $plain {
  regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

global_connect
puts "scan: $swapped flops swapped to SDFH"
