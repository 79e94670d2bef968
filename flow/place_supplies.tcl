# SUPPLIES OF NEW CELLS
# Buffers and resized cells from placement have no supply connections until
# the rules of the power grid are applied again.
global_connect
