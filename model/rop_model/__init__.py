"""Reference model of the Maroua-ROP slice."""
