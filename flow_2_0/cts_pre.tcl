# MACRO CLOCK PINS
# The macro clock pins leave the core clock net before the tree is built, so that the tree balances the
# flops alone. They join their own shorter branch after it.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *CLK [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
if {[llength $::macro_clock_pins] != 40} {
    utl::error FLW 960 "Found [llength $::macro_clock_pins] macro clock pins, not the 40 of the twelve macros."
}
utl::info FLW 961 "[llength $::macro_clock_pins] macro clock pins taken off their net until the tree is built."
