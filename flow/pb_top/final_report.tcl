# Before the final report: M8 and M9 resistance for the drop analysis

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis on the bump mesh. They take the extraction rules' values, in the
# units of the platform's other layers.
set_layer_rc -layer M8 -resistance 8.45e-3
set_layer_rc -layer M9 -resistance 8.89e-3
