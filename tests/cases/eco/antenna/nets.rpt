tapped   a
