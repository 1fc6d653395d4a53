"""Bit-exact reference model of the Uakari-PRE phase retrieval engine."""
