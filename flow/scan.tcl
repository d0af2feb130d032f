# Scan flop swap

set design $::env(DESIGN)
set out_dir $::env(OUT)

read_db $::env(IN)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the plain flops; every other register kind is a fault
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $name -> size flavour]} {
        if {$flavour ne "L"} {
            error "scan: [$inst getName] is $name, not LVT"
        }
        lappend flops [list [$inst getName] $size]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        error "scan: [$inst getName] is $name, which has no scan twin here"
    }
}
set flops [lsort -index 0 $flops]

# Replace each by its SDFH twin under the same name. The twin's QN has the
# same polarity, so D, CLK and QN keep their nets. Until the chains are
# stitched, SI is tied to scan_en as well: functional mode holds it at 0, and
# the enable's buffer tree serves it with no tie cells to remove later.
foreach flop $flops {
    lassign $flop name size
    set inst [$block findInst $name]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_L] $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $scan_enable
}
puts "scan: [llength $flops] flops swapped for SDFH, SE and SI on scan_en"

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
