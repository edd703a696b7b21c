# Setup margins per stage

# An endpoint whose setup slack at a stage is at least its margin must not fail after routing and
# extraction (scripts/stage_margins.py). The values stay 0.0 until the first run from placement to
# the routed and extracted design gives numbers, and are then set with the name of that run.
set stage_margin(place) 0.0
set stage_margin(cts) 0.0
set stage_margin(grt) 0.0
