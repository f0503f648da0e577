# STRAY FLOPS
# A small group of flops that global placement leaves farther than LDC_SCAN_STRAY from every other flop
# cannot join a chain within the 200 um hop limit, so it moves onto its nearest outside flop before the
# chains are ordered. On LDC16's second placement one flop stood alone in the bank1-to-map gap of rows
# 1 and 2, 223 um from the next, and on its third two flops of port 2's front end sat 206 um from the
# rest in the bank0-to-bank1 gap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stray_dir [file join $::env(WORK_HOME) scan]
file mkdir $stray_dir
set flops_file [file join $stray_dir stray_flops.txt]
set moves_file [file join $stray_dir stray_moves.txt]

# Scan flops alone, so that a clock gate copy placed on a lone flop does not count as its neighbour.
set handle [open $flops_file w]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    puts $handle [format "%s %.3f %.3f" [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $handle

puts [exec python3 [file join [file dirname [info script]] stray_flops.py] --flops $flops_file \
    --reach $::env(LDC_SCAN_STRAY) --out $moves_file 2>@1]

set handle [open $moves_file]
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] != 4 || [lindex $words 0] ne "move"} { utl::error FLW 963 "Unparsed stray move: $line" }
    set inst [$block findInst [lindex $words 1]]
    if {$inst eq "NULL"} { utl::error FLW 964 "Stray move names [lindex $words 1], which is not in the design." }
    set master [$inst getMaster]
    $inst setLocation [expr {round([lindex $words 2] * $dbu - [$master getWidth] / 2.0)}] \
        [expr {round([lindex $words 3] * $dbu - [$master getHeight] / 2.0)}]
}
close $handle
