# Legalize, with a wider search where the default fails
# One repair buffer found no free site within the default 500 sites and 100 rows (DPL-0036).
# The clock cells stay where they are, so the tuned tree keeps its wires.
proc legalize {{hold_clock 1}} {
    set clock_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {!$hold_clock} break
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend clock_cells $inst
                $inst setPlacementStatus FIRM
                break
            }
        }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $clock_cells { $inst setPlacementStatus PLACED }
    if {$failed} {
        puts "legalizing again with a wider search and the clock cells free: $message"
        detailed_placement -max_displacement {1000 200}
    }
}
