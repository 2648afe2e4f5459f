// Pixel schedule and arm timer, brought out to the proof
assign probe = {priming, running, pixel_now, pixels_left, pixel_timer, arm_timer};
