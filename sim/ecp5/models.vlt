`verilator_config
// The ECP5 models are timed behavioural code, never synthesized, so lint is off for them
lint_off -file "*sim/ecp5/*.sv"
lint_off -rule ZERODLY -file "*sim/ecp5/*.sv"
lint_off -rule STMTDLY -file "*sim/ecp5/*.sv"
lint_off -rule BLKSEQ -file "*sim/ecp5/*.sv"
lint_off -rule MULTIDRIVEN -file "*sim/ecp5/*.sv"
lint_off -rule PROCASSINIT -file "*sim/ecp5/*.sv"
lint_off -rule DECLFILENAME -file "*sim/ecp5/*.sv"
