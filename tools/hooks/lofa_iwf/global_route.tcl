# laypnr's design repair also buffers against crosstalk, which no limit asks for; at the top it buffered every net
# into or over a slice (42,078 buffers for 1,151 slew misses) and overflowed the band, so that part is left out
set_signoff_parts -noise_cures 0
