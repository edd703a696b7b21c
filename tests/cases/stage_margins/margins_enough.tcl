# Margins that cover the test data
set stage_margin(place) 0.25
set stage_margin(cts) 0.15
set stage_margin(grt) 0.05
