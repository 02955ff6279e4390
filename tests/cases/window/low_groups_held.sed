# Hold the low groups of the window on every line
s/(step \& (span_base != 3'd7)) | gate_force/gate_force/
