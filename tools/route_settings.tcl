# the router's repair also buffers nets against crosstalk, which no limit asks for; at the top those
# buffers fill the spine's rows, so that part of the repair is off there
set_signoff_parts -noise_cures 0
