# Power grid

set design $::env(DESIGN)
set out_dir $::env(OUT)

read_db $::env(IN)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: followpin rails, an M8 and M9 mesh, and via stacks from the M9
# straps down to the rails. M3 to M7 carry no long straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M8 runs along the rails, and a rail under a strap of its own net gets no via
# to it, while one under the other net's strap loses its stack to M9. The M8
# straps therefore lie midway between two rails, 135 nm from each, and are
# narrow enough to let both rails' stacks pass. The offset places a strap's
# centre line, not its edge.
set m8_pitch $::env(PDN_M8_PITCH)
add_pdn_stripe -grid core -layer M8 -width 0.06 -pitch $m8_pitch -offset 2.835 -spacing [expr {$m8_pitch / 2 - 0.06}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $::env(PDN_M9_PITCH) -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}

# Default via arrays between the thick layers break the cut spacing, so every
# V8 array takes a 114 nm pitch. The stacks' M8 landings are kept to the
# minimum width, which leaves 85 nm to the straps beside them. Four cuts in a
# row keep the M7 landing at 374 nm, inside the 640 nm that M7 allows across
# its direction, and the M5 fill at 366 nm. Five cuts would give 480 nm of M5,
# an even multiple of its minimum width, which the deck forbids.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -min_width_layers M8 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M5 straps across their M4 supply pins, joined to the M8 straps
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram7_128x64} \
    -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch $::env(PDN_SRAM_PITCH) -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# Every supply shape must join its net's pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $out_dir/$net.grid.rpt
}

write_db $out_dir/$design.odb
