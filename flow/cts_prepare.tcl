# SRAM clock pins off the tree

# Take the macro clock pins off clk
# The tree builder would put the nine SRAMs on a tree of their own, which clocks them well apart from the
# registers around them. Their pins are joined to the register tree after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
        utl::error FLW 951 "[$inst getName]/clk is not on the clk net"
    }
    $pin disconnect
    lappend ::sram_clock_pins [$inst getName]
}
utl::info FLW 952 "took [llength $::sram_clock_pins] SRAM clock pins off clk"
