c16028a564a96e630a0ae81b432b1c9bcc8bc51f1b821ab3468642bcb9924556  build/flow/results/asap7/ldpc_decoder/base/7_eco.def
