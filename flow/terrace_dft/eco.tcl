# the carrier pin move is written against the routed base once it exists
