# Margins with too little at placement for the test data
set stage_margin(place) 0.15
set stage_margin(cts) 0.15
set stage_margin(grt) 0.05
