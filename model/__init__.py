"""Bit-exact reference model of Agraffe-G2D."""
