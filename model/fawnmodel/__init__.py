"""Bit-exact integer model of the fawn-cfr data path."""
