s/status_fail <= {top_mbist_fail, slice_mbist_fail};/status_fail <= {top_mbist_fail[1], 1'b0, slice_mbist_fail};/
