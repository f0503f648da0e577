# The platform's wire settings give Via1 to Via4 2 ohm a cut, a tenth of the technology LEF's 20 ohm,
# and the extraction takes cut resistance from the database. Each cut layer gets its LEF value back.
set tech_lef [file join $::env(PLATFORM_DIR) lef sg13g2_tech.lef]
set handle [open $tech_lef]
set layer ""
set type ""
while {[gets $handle line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
        LAYER { set layer [lindex $words 1]; set type "" }
        TYPE { set type [lindex $words 1] }
        RESISTANCE {
            if {$type eq "CUT" && [string is double -strict [lindex $words 1]]} {
                dict set cut_ohms $layer [lindex $words 1]
            }
        }
    }
}
close $handle
if {![info exists cut_ohms] || ![dict exists $cut_ohms Via1]} {
    utl::error FLW 980 "No cut resistances read from $tech_lef."
}
dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
utl::info FLW 981 "Cut resistances from the technology LEF: $cut_ohms."
