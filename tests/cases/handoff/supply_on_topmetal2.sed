# Moves the VDD pins of an abstract up to TopMetal2, which the chip keeps
/^  PIN VDD$/,/^  END VDD$/ s/LAYER TopMetal1 ;/LAYER TopMetal2 ;/
