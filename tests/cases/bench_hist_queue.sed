# Clear a queued histogram access after one cycle, so that an access that waits turns into an update
/queue_bin\[i\] <= upd_bin;/{n;s/^\( *\)end$/\1end else begin\n\1  queue_access[i] <= 1'b0;\n\1end/}
