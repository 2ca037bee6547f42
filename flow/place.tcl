# Tunduru-L1D placement wrap-up

# Connect the supplies of cells added since the power grid
global_connect
