# Repair on global routes left the deparse output 28 ps short of its margin where the router priced one percent of
# the period at 2.9% of cell area. The core is 52% full, so area is priced lower.
set route(area_price) 10
