step,start_s,wall_s
release sign-off of azov_rs and azov_rs_eco,0,2671
own checks of the base,2671,54
own checks of the ECO revision,2725,50
traces and equivalence,2775,1093
views of both revisions,3868,
# SIGNOFF FAIL azov_rs_eco (not signed off): 23 passed; failed: coverage, frozen, ir, slack, electrical, levels, goals, record; not applicable: antenna, rebuilt, faults
# SIGNOFF FAIL azov_rs (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
# the run had not ended when this was written
