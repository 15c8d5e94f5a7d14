# Scan replacement of every flop
# The stock scan_replace crashes on IHP once the power grid is built, and
# the chains are stitched by location later, so we swap masters here by odb.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set flop_master [$db findMaster sg13g2_dfrbpq_1]

# Scan enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 921 "the design has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Swap masters
# Synthesis leaves one flop master, so anything else sequential is either
# a clock gate cell or a master that synthesis should not have used.
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $flop_master} {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SCE] connect $scan_en
    # Each flop shifts from its own output until the chains are stitched.
    set q [dict get $nets Q]
    if {$q eq "NULL"} {
      set q [odb::dbNet_create $block "${name}_scan_q"]
      [$scan findITerm Q] connect $q
    }
    [$scan findITerm SCD] connect $q
    incr replaced
  } elseif {![$master isBlock] && [$master isSequential] && [$master getName] ni {sg13g2_slgcp_1 sg13g2_sdfrbpq_1}} {
    utl::error FLW 922 "[$inst getName] uses [$master getName], which has no scan twin in this flow"
  }
}
utl::info FLW 923 "replaced $replaced flops by [$scan_master getName]"
