# The router's repairs also buffer nets that switching neighbours could
# disturb (resets, block inputs, wires over the partitions). No limit of the
# specification asks for that, and on the global routes of the top it added
# about 80,000 buffers, so those cures are turned off.
set_signoff_parts -noise_cures 0
