# Worst setup slack at every driver of the released routed top, on its extracted wires, for the ECO's patch

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set stream [open $::env(NET_SLACK) w]
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            puts $stream "[[$iterm getNet] getName] [get_property $pin slack_max]"
        }
    }
}
close $stream
