# timing repair on the extracted routes
# The routed design is repaired once more on extracted parasitics, because hold into the SRAMs lost about 0.1 ns
# after global routing and missed sign-off by a few picoseconds at the fast corner.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
