s/^  logic offered;$/  logic offered;\
  logic drop_duplicates_late;\
\
  always_ff @(posedge clk) drop_duplicates_late <= drop_duplicates;/
s/assign offered = in_valid && !(drop_duplicates && /assign offered = in_valid \&\& !(drop_duplicates_late \&\& /
