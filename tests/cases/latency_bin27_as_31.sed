s/bin = BIN_W'(i);/bin = (i == 27) ? BIN_W'(31) : BIN_W'(i);/
