# Drops the reset term from every gate wrapper's enable, so that an idle gate stays closed in reset.
s/assign open_gate = enable | ~rst_n;/assign open_gate = enable;/
