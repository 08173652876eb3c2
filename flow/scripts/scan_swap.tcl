# ------------------------------------------------------------------------------
# scan_swap.tcl : replace plain flops by their scan twins
# ------------------------------------------------------------------------------

# scan_replace fails on ASAP7, so the swap is done on the database. DFFHQN and
# SDFH share the inverted output, so the functional logic is unchanged. The
# clock controllers' flops stay plain and out of the chains. Until the chains
# are stitched, each scan input is tied to its own flop's output.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# Controllers are found by their PLL gate.
set controller_prefixes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(.*)\.u_pll_gate\.u_icg$} $name -> prefix] } {
    lappend controller_prefixes "$prefix."
  }
}
if { [llength $controller_prefixes] != 2 } {
  error "scan_swap: expected two clock controllers, found [llength $controller_prefixes]"
}

set scan_enable_net [$block findNet scan_enable]
if { $scan_enable_net eq "NULL" } {
  error "scan_swap: no net scan_enable"
}

set swapped   0
set unscanned 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(DFF[HL]QNx[123])_ASAP7_75t_(\w+)$} $master_name -> plain flavour] } {
    continue
  }

  set name [$inst getName]
  set in_controller 0
  foreach prefix $controller_prefixes {
    if { [string first $prefix $name] == 0 } {
      set in_controller 1
    }
  }
  if { $in_controller } {
    incr unscanned
    continue
  }

  set twin [$db findMaster "[dict get $scan_twin $plain]_ASAP7_75t_$flavour"]
  if { $twin eq "NULL" } {
    error "scan_swap: no scan twin for $name ($master_name)"
  }

  # swapMaster needs equal pin sets, so the twin is a new instance that takes
  # over the connections and then the name.
  set scan_flop [odb::dbInst_create $block $twin "$name.scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net eq "NULL" } {
      error "scan_swap: $name has no net on $pin"
    }
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  [$scan_flop findITerm SI] connect [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

utl::report "Scan flops: $swapped swapped, $unscanned left in the clock controllers"
