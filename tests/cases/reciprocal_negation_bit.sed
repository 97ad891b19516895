# Inverts bit 0 of the Booth negation word of the reciprocal's product, which moves ERR by one.
/terms = add_booth(terms, word_t'({1'b1, r\.recip_seed\.normal})/a\
    terms.bits[0] = ~terms.bits[0];
