# Router settings of the fec_top stages, kept in the database from the floorplan on

# The router's repair buffers nets over and into the engines against crosstalk, which no limit
# of the specification asks for. At global route that took 14,300 buffers.
set_signoff_parts -noise_cures 0
