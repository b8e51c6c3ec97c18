read_db $::env(STAGE_IN)

# routed layout without the supply straps, which would hide the signal wires
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(IMAGE)
