# ============================================================================
# cases.mk : bump feed points on a bad outline and a bad grid
# ============================================================================

# The routed top stretched to the 168.210 um die of the first pass, which is
# not four by two bump pitches
CASES += feed-points-outline
case_needs_feed-points-outline := $(CASES_FROM)/ssw_top/final/ssw_top.def
case_input_feed-points-outline  = sed 's/^DIEAREA ( 0 0 ) ( 329940 [0-9]* ) ;/DIEAREA ( 0 0 ) ( 329940 168210 ) ;/' \
    $(case_needs_feed-points-outline) > $$dir/ssw_top.def && grep -q '^DIEAREA ( 0 0 ) ( 329940 168210 )' $$dir/ssw_top.def
case_check_feed-points-outline  = python3 scripts/feed_points.py $$dir/ssw_top.def $$dir/feed.toml
case_expect_feed-points-outline := not 4 by 2 bump pitches

# The routed top with every M9 strap of VSS taken away
CASES += feed-points-no-strap
case_needs_feed-points-no-strap := $(CASES_FROM)/ssw_top/final/ssw_top.def
case_input_feed-points-no-strap  = awk '/^    - VSS /{vss=1} /^    - VDD /{vss=0} !(vss && / M9 [0-9]+ \+ SHAPE STRIPE/)' \
    $(case_needs_feed-points-no-strap) > $$dir/ssw_top.def
case_check_feed-points-no-strap  = python3 scripts/feed_points.py $$dir/ssw_top.def $$dir/feed.toml
case_expect_feed-points-no-strap := VSS has no M9 strap
