# NOISE CURES
# The router's repairs otherwise buffer resets, block inputs and every wire over a hardened
# block against crosstalk, which no limit of the project asks for. At the top that put
# hundreds of buffers for the nets over the lanes into the side channels, and global
# routing overflowed. The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
