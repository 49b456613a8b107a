# Power grid of pfb

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 rails, M5 and M6 straps as in the kit's grid, M7 straps, and the
# top's M8 and M9 mesh drawn over the block, whose M9 straps are its pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0

# M8 and M9 carry no signal, so they are two thirds metal, in straps of the
# 2 um that both allow (M9's limit is in the rule deck, not the LEF). With the
# narrow straps of the first grid, spreading from the bumps on these two
# layers was most of the 4.6% drop.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 are spaced out by hand: pdngen's own arrays break the V6 and
# V8 spacing rules. The wide M8 and M9 crossings need far fewer V8 cuts than
# they have room for: 36 a crossing cost 0.05 points of drop against the
# densest array, with a sixth of the cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.5

# macros
# The SRAM supply pins are M4 bars across the whole macro, reached from the
# core grid's M5 straps that pass over it.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
