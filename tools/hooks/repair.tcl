# Repair at the top buffers only against the limits. The router's own cures for wires that
# switching neighbours may throw, and the rows of quick buffers at the tiles' pins, answer no
# limit of the project and took about 100,000 buffers at the first global route.
set_signoff_parts -noise_cures 0 -block_copies 0
