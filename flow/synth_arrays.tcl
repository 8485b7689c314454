# Small arrays to flops

# Map every array to flops right after the RTL is read. Left as memories, the arrays of the
# packer, the windows and the counter block are merged into wide words by memory_share and
# opt_mem_widen, and their flops lose the RTL names that the RTL comparison pairs.
# Anything larger than the bound belongs in an SRAM macro, so it stops synthesis.
set array_limit_bits 256

yosys memory_collect
foreach array [split [string trim [yosys tee -q -s result.string select -list t:\$mem_v2]] \n] {
    if {$array eq ""} continue
    set slash [string last / $array]
    set module [string range $array 0 [expr {$slash - 1}]]
    set cell [string range $array [expr {$slash + 1}] end]
    set bits [expr {[rtlil::get_param -int $module $cell SIZE] * [rtlil::get_param -int $module $cell WIDTH]}]
    puts "array $array: $bits bits"
    if {$bits > $array_limit_bits} {
        error "array $array has $bits bits, above the $array_limit_bits bits mapped to flops"
    }
}
yosys memory_map
yosys opt_clean
