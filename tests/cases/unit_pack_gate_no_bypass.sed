/u_stream_gate (/,/);/s/queue_valid | bypass/queue_valid/
