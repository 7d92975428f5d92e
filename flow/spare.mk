# dmt spare-cell settings of the spare-cell ECO

# One cluster's mix as kind, cell and count, all RVT. Inputs go to TIELO cells of the cluster, at
# most 16 loads each. Clusters stand on a grid at the pitch, with a centre node in each tile of
# more than average logic, off the macros, their halos and the strips in front of pin edges. The
# reach is the largest distance from a logic cell to the nearest spare of each kind.
export SPARE_PREFIX       = spare_
export SPARE_MIX          = inv INVx2 2 buf BUFx2 1 nand2 NAND2x1 2 nor2 NOR2x1 2 aoi21 AOI21x1 1 \
                            oai21 OAI21x1 1 aoi22 AOI22x1 1 oai22 OAI22x1 1 xor2 XOR2x2 1 xnor2 XNOR2x2 1 \
                            mux2 AO22x1 1 reg SDFHx1 1
export SPARE_VT           = R
export SPARE_TIE_CELL     = TIELOx1
export SPARE_TIE_FANOUT   = 16
export SPARE_PITCH_UM     = 16.2
export SPARE_REACH_UM     = 19.3
export SPARE_PIN_STRIP_UM = 5
