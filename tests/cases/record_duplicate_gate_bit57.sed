s/drop_duplicates && in_data\[57\] && in_data\[56\]/drop_duplicates \&\& in_data[57]/
