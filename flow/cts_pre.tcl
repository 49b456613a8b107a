# The SRAM clock pins leave the clock net while the tree is built, so that the
# tree builder balances the flops alone. cts_post.tcl hangs them back on an
# early branch of their own.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
utl::info FLW 701 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"

# The routed clock nets of run base average about 23 ohm/um over M2 to M7,
# and the platform estimates clock wires at 51, so the tree is built with
# M5's own resistance, the closest single layer.
set_wire_rc -clock -layer M5
