# Early copy of a cell Liberty file (make early-liberty): every rise and fall capacitance
# range of an input pin ends at its lower bound, so that a timer's late analysis reads the
# early capacitance. Every other line stays as the kit wrote it.
s/(_capacitance_range \()([^,]+), *[^)]+\)/\1\2, \2)/
