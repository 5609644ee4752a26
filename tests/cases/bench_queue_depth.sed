# Give the output queue its former 64 descriptors, which open frames use up
s/localparam int OUT_QUEUE_DEPTH = 192;/localparam int OUT_QUEUE_DEPTH = 64;/
