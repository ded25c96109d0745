# Bank detailed placement

# Connect the supplies of the cells that the resizer added
global_connect
