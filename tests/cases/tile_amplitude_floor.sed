# Drops the zero code from the amplitude floor, so that an amplitude that rounds to 0 is sent as 0.
s/below_one = amplitude_code\[AFX_BITS-1\] || amplitude_code == '0;/below_one = amplitude_code[AFX_BITS-1];/
