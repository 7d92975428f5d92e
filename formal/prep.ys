# Flat model of dmt for the proofs, after read_slang of the sources

hierarchy -top dmt

# Free the reset synchronizers' outputs, the SRAMs' read data and the ring's
# values in the core. Every other register and operator stays as written.
cutpoint t:DFFASRHQNx1_ASAP7_75t_L t:fakeram* w:cfg_loaded w:cfg_target
memory_map
opt_clean
