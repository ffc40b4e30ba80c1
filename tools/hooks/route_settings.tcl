# CROSSTALK REPAIR
# Off: no limit asks for it, and at the top it buffered thousands of nets over the partitions.
set_signoff_parts -noise_cures 0
