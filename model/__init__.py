# Bit-true reference model of the canceller
