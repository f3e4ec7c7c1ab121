# the SRAM clock pins leave the tree here and join their own branch after it, so that they
# can be clocked ahead of the registers instead of being balanced with them
set sram_count 0
set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    if {[$clock_pin getNet] ne $clock_net} {
        error "cts_sram_detach: [$inst getName] A_CLK is not on clk_core"
    }
    $clock_pin disconnect
    incr sram_count
}
if {$sram_count != 10} {
    error "cts_sram_detach: found $sram_count SRAMs, expected 10"
}
puts "cts_sram_detach: $sram_count SRAM clock pins taken off clk_core"
