# Fill cells go in before detailed routing, which then routes around them cleanly. The platform's
# list holds decap cells, which break Metal1 spacing here, so FILL_CELLS names plain fill only.
filler_placement $::env(FILL_CELLS)
check_placement
