s/sweep_was_read <= sweep_run && !invalidate_pending;/sweep_was_read <= 1'b1;/
