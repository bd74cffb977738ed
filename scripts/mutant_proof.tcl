# A module against a changed copy under one harness, as AIGER for a sequential proof (yosys -c)

set top $::env(PROOF_TOP)

# Both copies come from scripts/gate_enables.py, so every register is on the one clock
yosys read_verilog {*}$::env(PROOF_SUPPORT)
yosys read_verilog $::env(PROOF_ORIGINAL)
yosys rename $top original
yosys read_verilog $::env(PROOF_CHANGED)
yosys rename $top changed
yosys hierarchy -check
yosys proc
yosys flatten
yosys opt_clean

# No latch or second clock is left, and registers that the harness reads become ports of both copies
set clock $::env(PROOF_CLOCK)
foreach module {original changed} {
    yosys select -assert-none $module/t:\$dlatch* $module/t:\$adff* $module/t:\$aldff* $module/t:\$dffsr*
    yosys select -assert-none $module/t:\$*dff* %x:+\[CLK\] $module/t:\$*dff* %d $module/w:$clock %d
    yosys select -assert-none $module/t:\$*dff* r:CLK_POLARITY=1'0 %i
    foreach wire $::env(PROOF_EXPOSE) {
        yosys select -assert-count 1 $module/w:$wire
        yosys expose $module/w:$wire
    }
}

yosys read_verilog -formal {*}$::env(PROOF_DEFINES) $::env(PROOF_HARNESS)
yosys hierarchy -check -top $::env(PROOF_HARNESS_TOP)
yosys proc
yosys chformal -lower
yosys flatten
yosys opt_clean

# Registers start at zero in both copies, as in the sign-off's proof, and the reset and
# the other inputs are free from the first cycle on
yosys setundef -undriven -anyseq
yosys setundef -init -zero
yosys formalff -clk2ff
yosys opt -fast -keepdc
yosys techmap
yosys opt -fast
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -zinit -map $::env(PROOF_AIGER).map $::env(PROOF_AIGER)
