s/(cmd_data\[0\])/(cmd_data_swapped)/g
s/(cmd_data\[1\])/(cmd_data[0])/g
s/(cmd_data_swapped)/(cmd_data[1])/g
