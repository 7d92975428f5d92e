# After repair of placed timing

# Timing repair removes buffers without regard to fanout: buffer again where the limit is broken.
repair_design
detailed_placement
estimate_parasitics -placement
