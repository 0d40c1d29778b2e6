[[coverage.exclude]]
module = "dcn_slice_sum"
text = ["if (i + 2 < count) begin"]
reason = "with four slices the carry-save loop in compress runs only for i = 0, where i + 2 is below the row count at both levels of the reduction, so this guard follows from SLICES alone and no input makes it false"
