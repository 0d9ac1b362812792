999ad1847274b49aec40fa8857ef79fa8a0ee52cb9cdf7f0f284cde5394c97da  build/flow/6_final.odb
