s/duplicate_records_off <= loading ? 1'b0 : req_wdata\[16\];/duplicate_records_off <= loading ? duplicate_records_off : req_wdata[16];/
