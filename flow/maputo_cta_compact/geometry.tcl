# The compact outline is 25.4 um narrower and 17 um lower than maputo_cta's. The ID decoder leaves the channel
# between the histories for the east region, so the histories of cameras 0 and 1 and of cameras 2 and 3 share an
# 18 um channel, and the queue's pin channel stays clear of every macro over its whole pin edge.
set decoder_channel 18.0
set south_band 12.0

# the LED model copy stands on the east edge under the queue, its pin edge facing the projection lane, so that the
# north band keeps its rows for the result port
set model_beside_queue 1

# the pins are maputo_cta's, mapped onto this outline by make mapped-pins
set mapped_pins 1
