source flow/scripts/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# scan flop replacement
# scan_replace fails on this kit, so each DFFHQN flop is replaced by the SDFH flop of the same drive and
# threshold voltage. SE joins scan_en, and SI is left open for the chain stitching after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $name"
    }

    # swapMaster refuses a master with more pins, so the flop is built again under its own name
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend kept "[$inst getName] $name"
  }
}
puts "scan: $swapped flops replaced"
foreach line $kept {
  puts "scan: not replaced, $line"
}

write_db $build/scan.odb
