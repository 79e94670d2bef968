# ROUTER REPORTS
# The router writes its violations only every fifth iteration from the
# fifth on. Its report debug level writes them after every iteration, the
# first included, so that the places of the first iteration's violations
# can be read.
set_debug_level DRT report 1
