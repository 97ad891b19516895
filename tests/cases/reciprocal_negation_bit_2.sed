# Inverts bit 2 of the Booth negation word of the reciprocal's product, which moves ERR by 4.
/terms = add_booth(terms, word_t'({1'b1, r\.recip_seed\.normal})/a\
    terms.bits[2] = ~terms.bits[2];
