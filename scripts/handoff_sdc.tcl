# Hand-off constraints of one mode at one corner, with the port delays as numbers

set mode $::env(MODE)
set corner $::env(CORNER)
set source_sdc $::env(MODE_SDC)

foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $source_sdc
# A load that the constraints set after the parasitics is timed wrongly until they are read again
read_spef $::env(FINAL_SPEF)

proc fail {message} {
    puts stderr "handoff_sdc: $message"
    exit 1
}

# Reference register of each clock
# The constraints count the port budgets from the register nearest the mean clock arrival. OpenSTA keeps
# that register only as the reference pin of each port delay, so we read it back from write_sdc.
write_sdc -no_timestamp $::env(RAW_SDC)
set file [open $::env(RAW_SDC)]
set raw [read $file]
close $file
set references {}
foreach {line clock pin} [regexp -all -inline -line \
        {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $raw] {
    dict lappend references $clock $pin
}
dict for {clock pins} $references {
    if {[llength [lsort -unique $pins]] != 1} {
        fail "$clock has port delays against [llength [lsort -unique $pins]] reference pins"
    }
    dict set references $clock [lindex $pins 0]
}

# Early and late arrival of the rising clock edge at each reference pin, with derates and extracted wires
set arrivals {}
dict for {clock pin} $references {
    with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
    if {![regexp [format {\(%s \^\) r ([-\d.]+):([-\d.]+)} $clock] $text -> early late]} {
        fail "no arrival of $clock found at $pin"
    }
    dict set arrivals $clock [list $early $late]
}

# The mode's constraints, rewritten
# An input delay adds the late arrival to -max and the early one to -min. An output delay subtracts the early
# arrival from -max and the late one from -min, which is how the reference pin enters each check.
set file [open $source_sdc]
set text [read $file]
close $file

# A grade's constraints set the core period and read the shared file, which takes it as core_period. Both
# come into one text here, with the period written out, so that the file reads nothing else.
set included {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$}
foreach {line name} [regexp -all -inline -line $included $text] {
    set file [open [file join [file dirname $source_sdc] $name]]
    set shared [read $file]
    close $file
    set text [string map [list $line [string trimright $shared \n]] $text]
}
# The first period set is the grade's, else the shared file's own default
if {![regexp {set core_period (\d+)} $text -> period]} {
    set period [expr {round([get_property [get_clocks clk] period])}]
}
# The derivative's constraints set the part's instance path in the same way, and the shared file's default
# is empty
if {![regexp -line {^\s*set core_path (\S+)\s*$} $text -> path] || $path eq {""}} {
    set path ""
}
regsub {# Core clock period[^\n]*\n(#[^\n]*\n)*if \{!\[info exists core_period\]\} \{\n[^\n]*\n\}\n\n?} $text {} text
regsub {# Instance path of the part[^\n]*\n(#[^\n]*\n)*if \{!\[info exists core_path\]\} \{\n[^\n]*\n\}\n\n?} $text {} text
regsub {\n\nunset core_period core_path\n} $text "\n" text
regsub -all -line {^\s*set core_(period|path) \S+\s*$\n?} $text {} text
regsub -all -line {^\s*unset core_period( core_path)?\s*$\n?} $text {} text
set text [string map [list {$core_period} $period {${core_path}} $path] $text]
foreach variable {core_period core_path} {
    if {[string first $variable $text] >= 0} {
        fail "$variable is left in the constraints of $mode"
    }
}

set clock_of {}
set lines {}
set note_written 0
foreach line [split $text \n] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        if {![dict exists $arrivals $clock]} {
            fail "$clock has no port delay with a reference pin in $source_sdc"
        }
        dict set clock_of $variable $clock
        if {!$note_written} {
            lappend lines "# At [string toupper $corner], with derates and extracted wires, the register nearest that mean\
                sees the rising edge at:"
            dict for {name pin} $references {
                lassign [dict get $arrivals $name] early late
                lappend lines "#   $name early $early ps, late $late ps ($pin)"
            }
            lappend lines "# Input delays add the late time to the budget for -max and the early time for -min. Output delays"
            lappend lines "# subtract the early time for -max and the late time for -min."
            set note_written 1
        }
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([-\d.]+) (.*)$} $line \
            -> indent command variable side budget ports]} {
        if {![dict exists $clock_of $variable]} {
            fail "\$$variable is not set from at_mean_arrival before: $line"
        }
        set clock [dict get $clock_of $variable]
        lassign [dict get $arrivals $clock] early late
        if {$command eq "set_input_delay"} {
            set delay [expr {$budget + ($side eq "max" ? $late : $early)}]
        } else {
            set delay [expr {$budget - ($side eq "max" ? $early : $late)}]
        }
        lappend lines [format "%s%s -clock %s -%s %.3f %s" $indent $command $clock $side $delay $ports]
        continue
    }
    lappend lines $line
}
set text [join $lines \n]

# Clocks are propagated in the layout, so the condition on the built tree goes
set text [regsub {if \{\[info exists ::clock_tree_built\][^\n]*\{\n\s*(set_propagated_clock [^\n]*)\n\}} $text {\1}]

foreach leftover {at_mean_arrival clock_tree_built /opt/ \{*\}$} {
    if {[string first $leftover $text] >= 0} {
        fail "'$leftover' is left in the constraints of $mode"
    }
}
if {[regexp -line {^\s*source\s} $text]} {
    fail "a source command is left in the constraints of $mode"
}

set out [open $::env(OUT) w]
puts $out "# $::env(DESIGN_NAME) hand-off constraints, $mode mode at [string toupper $corner], written by\
    scripts/handoff_sdc.tcl from $source_sdc"
puts $out "set_units -time ps -capacitance fF"
puts $out ""
puts -nonewline $out $text
close $out
