# The router's repairs also buffer nets that switching neighbours could
# disturb (resets, block inputs, wires over the partitions). No limit of the
# specification asks for that. On the global routes of the top it added
# about 80,000 buffers, and in the top's placement, where it was still on
# until top-25, about 11,800 cells, so those cures are turned off from
# placement on. The database keeps the setting for the later stages.
set_signoff_parts -noise_cures 0
