# csr_port without the reset of csr_ack
0,/csr_ack <= 1'b0;/{/csr_ack <= 1'b0;/d}
