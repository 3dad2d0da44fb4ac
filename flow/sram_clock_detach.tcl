# the tree builder ignores pin latencies, so the macros' clock pins leave the clock net here and get a branch
# of their own after the register tree is built
set block [ord::get_db_block]
set sram_clock [odb::dbNet_create $block sram_clk]
set detached 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_(BIST_)?CLK$} [[$iterm getMTerm] getName]]} {
      $iterm disconnect
      $iterm connect $sram_clock
      incr detached
    }
  }
}
if {$detached != 36} {
  error "sram clock: $detached macro clock pins found, 36 expected"
}
puts "sram clock: $detached macro clock pins moved to sram_clk"
