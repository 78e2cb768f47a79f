# Hold on the AHB clock crossing, for the repair stages
# In func the two clocks are asynchronous and the crossing has no hold check.
# In shift both clock ports carry the tester's shift clock in phase, and the
# crossing's paths are timed as synchronous, with hold. The func constraints
# alone left those paths unrepaired (final 3: -23.7 to -31.2 ps in shift).
# With the func clocks (3,333 ps a whole multiple of 1,111 ps, edges aligned
# at zero), the hold check between them is the same zero-cycle check as in
# shift, so removing the func hold exceptions lets the repair see them.
sta::unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
sta::unset_path_exceptions -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
