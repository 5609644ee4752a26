# Clear select of the next cycle taken for the wrong copy
s/assign wipe_next\[0\] = init_ahead || (clearing_ahead && active);/assign wipe_next[0] = init_ahead || (clearing_ahead \&\& !active);/
