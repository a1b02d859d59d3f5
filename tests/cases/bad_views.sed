/^  PIN wt_last$/,/^  END wt_last$/d
