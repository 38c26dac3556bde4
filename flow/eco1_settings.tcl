# FUNCTIONAL ECO 1
# The start is release 1.1's routed database. Its own settings stay as they
# are, and these add what the ECO needs.
set eco_prefix eco1
set eco_start $::env(ECO_START)
set eco_edits $::env(ECO_EDITS)
set eco_start_chains $::env(ECO_START_CHAINS)

# PLACEMENT IN FILL
# New cells go into the filler and decap cells of the rows near their
# target, within this many rows either side. A decap site costs as much as
# this many microns of distance, so that filler goes first.
set eco_search_rows 12
set eco_decap_penalty 20.0

# SCAN CHAINS
# The new registers may leave the chains up to this many flops apart. The
# floorplan check allows 1% of the mean, about 7 flops of 761.
set eco_chain_spread 6

# FANOUT
# As the constraints set it. A new register's clock leaf, reset net and scan
# enable are taken only from nets with room under it.
set eco_max_fanout 8

# SETUP REPAIR
# Slack that the repair of the new logic aims for on placement estimates,
# over the routed parasitics and sign-off's derates that come later.
set eco_setup_margin 0.3                   ;# ns
