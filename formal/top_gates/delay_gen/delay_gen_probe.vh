// Stage registers of the delay generator, brought out to the proof
assign probe = {stage_valid, running, element, last_element, pixel_column, pixel_x, pixel_z,
                element_x, element_z, magnitude_x, magnitude_z, radicand,
                stage_root[9], stage_root[8], stage_root[7], stage_root[6], stage_root[5],
                stage_root[4], stage_root[3], stage_root[2], stage_root[1],
                stage_remainder[8], stage_remainder[7], stage_remainder[6], stage_remainder[5],
                stage_remainder[4], stage_remainder[3], stage_remainder[2], stage_remainder[1],
                stage_radicand[8], stage_radicand[7], stage_radicand[6], stage_radicand[5],
                stage_radicand[4], stage_radicand[3], stage_radicand[2], stage_radicand[1]};
