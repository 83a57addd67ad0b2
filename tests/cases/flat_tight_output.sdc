# ============================================================================
# flat_tight_output.sdc : challenge_ready's budget past its slack, a bad case
# ============================================================================

# Read after the functional constraints, whose port budgets it reuses.
# R13's flat slack of this output is about +32 ps at the slow corner.
set_output_delay {*}$core_outside -max [expr {$challenge_budget + 60}] [get_ports challenge_ready]
