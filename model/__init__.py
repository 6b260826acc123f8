"""Reference model of the multicast route lookup engine."""
