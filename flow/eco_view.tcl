# Slack of the routed database at one corner, with only that corner loaded, as the sign-off times it

foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
# The parasitics go in before the constraints, whose port budgets take the register nearest the mean clock
# arrival: chosen on wires without parasitics, it stood 7 ps earlier in the 1.5 GHz grade than the sign-off's
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Worst setup and hold, then each hold buffer's setup and hold slack at its output and its own early delay
set out [open $::env(REPORT) w]
puts $out [format "worst %.3f %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]
foreach inst [get_cells -quiet hold*] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set input [get_pins -of_objects $inst -filter "direction == input"]
    if {[llength $output] != 1 || [llength $input] != 1} {
        continue
    }
    # A buffer on an untimed path has no finite slack and is left as it is
    set values [list [get_property $output slack_max] [get_property $output slack_min] \
        [get_property $output arrival_min] [get_property $input arrival_min]]
    if {[catch {lassign [lmap value $values {expr {double($value)}}] setup hold late early}] \
        || [catch {expr {$setup + $hold + $late - $early}} sum] || $sum != $sum || abs($sum) > 1e6} {
        continue
    }
    puts $out [format "buffer %s %.3f %.3f %.3f" [get_full_name $inst] $setup $hold [expr {$late - $early}]]
}
close $out
