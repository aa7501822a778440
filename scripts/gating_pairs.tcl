# ============================================================================
# gating_pairs.tcl : both releases of a unit, paired by name
# ============================================================================

# yosys -c scripts/gating_pairs.tcl, with GATING_WORK holding gold.il and
# gate.il, GATING_PAIRS naming the module to build, GATING_TIE_LOW naming
# release 1.2's new inputs and GATING_UNPAIRED its registers that are not
# release 1.1's

yosys -import

set work $::env(GATING_WORK)

read_rtlil $work/gold.il
read_rtlil $work/gate.il

# Functional mode
yosys cd gate
foreach port $::env(GATING_TIE_LOW) {
  delete -port $port
  connect -set $port 1'0
}
yosys cd ..

# Names that pair
# Only ports and register outputs keep their names. A register that holds
# other values than release 1.1's between its reads stays unpaired.
yosys rename -hide w:* x:* %d t:\$*dff* %co1:+\[Q\] w:* %i %d
foreach pattern $::env(GATING_UNPAIRED) {
  yosys rename -hide w:$pattern
}

# A hold path must read the paired value, so that a pair that starts equal
# stays equal. Enables and resets therefore become logic in front of plain
# registers.
async2sync
dffunmap

# One name for each register, so that a counterexample names it. The
# hierarchical names would still join the entries of one FIFO.
splitnets -driver
setattr -unset hdlname

equiv_make gold gate $::env(GATING_PAIRS)
select $::env(GATING_PAIRS)
write_rtlil -selected $work/equiv.il
