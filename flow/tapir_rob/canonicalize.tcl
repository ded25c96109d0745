# Bank instances without parameters

# Slang keeps the black-boxed bank's ENTRIES, a localparam, as a parameter of
# each instance, and OpenROAD's Verilog reader rejects a parameterised
# instance of a macro. The hardened bank has no parameters.
setparam -unset ENTRIES t:tapir_bank
