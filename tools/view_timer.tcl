# ----------------------------------------------------------------------------
# view_timer.tcl : layout tool timer settings for the timing views
# ----------------------------------------------------------------------------

# laypnr times the inputs of a gate that carry one signal as switching
# together, which the sign-off timer does not. At SS that moved hold on
# apb_penable by 10.2 ps through the bridge's AO32 gates, so the views are
# timed one input at a time.
set_joint_inputs 0
