# Cells added by repair after the grid was built take their supplies here.
global_connect
