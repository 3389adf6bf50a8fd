# timing repair on the extracted routes
# Hold into the SRAMs lost about 0.1 ns between the global-route estimates and extraction, and sign-off missed it
# by a few picoseconds at the fast corner. The routed design is repaired once more on extracted parasitics, with
# the hold margin of the earlier stages, and routed again where it changed.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
